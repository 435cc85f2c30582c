# Filler, final database, GDS and the hand-off views other than Liberty

source flow/setup.tcl
load_stage route
set ::clock_tree_built 1
read_constraints

set block [ord::get_db_block]
set views $build/views

# Filler
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_placement -verbose
stage_done final

# Netlist and constraints
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match sky130_fd_sc_hd__fill_* [$master getName]]} {
            lappend physical_cells [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_cells $views/fecrx.v
write_sdc -no_timestamp $views/fecrx.sdc

# Parasitics
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/fecrx.spef

# Abstract
write_abstract_lef -bloat_occupied_layers $views/fecrx.lef

# GDS
# The keep-out's routing obstructions would stream out as blockage shapes, so they leave the DEF.
# KLayout finds the LEFs relative to the DEF's folder, as written into its technology file.
foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
}
write_def $build/final.def

set lefs [list $platform/lef/sky130_fd_sc_hd.tlef $platform/lef/sky130_fd_sc_hd_merged.lef]
foreach sram $srams {
    lappend lefs $build/views/$sram.lef
}
set relative_lefs [lmap lef $lefs {
    exec realpath --relative-to=[file normalize $build] [file normalize $lef]
}]
set template [open $platform/sky130hd.lyt]
set technology [read $template]
close $template
regsub {<lef-files>.*?</lef-files>} $technology [join [lmap lef $relative_lefs {string cat <lef-files> $lef </lef-files>}] ""] technology
set handle [open $build/klayout.lyt w]
puts -nonewline $handle $technology
close $handle

set gds_files [list $platform/gds/sky130_fd_sc_hd.gds]
foreach sram $srams {
    lappend gds_files $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$sram.gds
}
exec klayout -zz -rd design_name=fecrx -rd in_def=$build/final.def -rd in_files=[join $gds_files " "] \
    -rd tech_file=$build/klayout.lyt -rd layer_map= -rd seal_file= -rd out_file=$build/final.gds \
    -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
