# Liberty view of the routed block at one corner
# One corner a session: with both loaded, the fast view takes the slow clock-to-output and hides
# hold misses at the chip level.

source flow/setup.tcl
set corner $::env(FECRX_CORNER)
set cell_libraries {slow sky130_fd_sc_hd__ss_100C_1v60 fast sky130_fd_sc_hd__ff_n40C_1v95}

read_liberty $kit/sky130_fd_sc_hd/lib/[dict get $cell_libraries $corner].lib
foreach sram $srams {
    read_liberty $build/views/${sram}_$corner.lib
}
read_db $build/final.odb
read_spef $build/views/fecrx.spef
set ::clock_tree_built 1
read_constraints

# The model gives the block's own arcs: the driving cell at the inputs and the clock's source
# latency belong to the chip's timing, so neither is counted in.
set_drive 0 [all_inputs]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name fecrx_$corner -cell_name fecrx $build/views/fecrx_$corner.lib
