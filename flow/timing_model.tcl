# Liberty and SPEF of a routed revision at one corner
# One corner a session: with several loaded, the fast view takes the slow clock-to-output and
# hides hold misses at the chip level.

source flow/setup.tcl
set corner $::env(FECRX_CORNER)
set views $::env(FECRX_VIEWS)

# The SRAMs have a typical view only. Its slow copy serves the typical corner too, since the
# copies differ in their library name alone.
set corners {
    slow    {sky130_fd_sc_hd__ss_100C_1v60 slow max}
    typical {sky130_fd_sc_hd__tt_025C_1v80 slow nom}
    fast    {sky130_fd_sc_hd__ff_n40C_1v95 fast min}
}
lassign [dict get $corners $corner] cell_library sram_view rules

read_liberty $kit/sky130_fd_sc_hd/lib/$cell_library.lib
foreach sram $srams {
    read_liberty $build/views/${sram}_$sram_view.lib
}
read_db $::env(FECRX_DB)

# Parasitics from the kit's extraction rules for the corner
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
write_spef $views/fecrx_$corner.spef
read_spef $views/fecrx_$corner.spef

set ::clock_tree_built 1
read_constraints

# The model gives the block's own arcs: the driving cell at the inputs and the clock's source
# latency belong to the chip's timing, so neither is counted in.
set_drive 0 [all_inputs]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name fecrx_$corner -cell_name fecrx $views/fecrx_$corner.lib
