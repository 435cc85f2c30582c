# Constraints of one mode, written against a routed revision's netlist
# The functional modes share one SDC, since the frame mode is a register setting.

source flow/setup.tcl
set mode $::env(FECRX_MODE)
read_timing
read_db $::env(FECRX_DB)
set ::clock_tree_built 1
read_sdc [dict get {gfec constraints/fecrx.sdc efec constraints/fecrx.sdc shift constraints/fecrx_shift.sdc} $mode]
write_sdc -no_timestamp $::env(FECRX_VIEWS)/fecrx_$mode.sdc
