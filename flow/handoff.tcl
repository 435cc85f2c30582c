# Netlist and abstract of a routed revision

source flow/setup.tcl
set views $::env(FECRX_VIEWS)
read_timing
read_db $::env(FECRX_DB)

set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match sky130_fd_sc_hd__fill_* [$master getName]]} {
            lappend physical_cells [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_cells $views/fecrx.v
write_abstract_lef -bloat_occupied_layers $views/fecrx.lef
