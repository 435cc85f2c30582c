# Timing of one stage's database in one mode at the slow corner

source flow/setup.tcl
source flow/reports.tcl
set stage $::env(FECRX_STAGE)
set mode $::env(FECRX_MODE)
load_stage $stage
if {$stage ni {floorplan pdn global place}} {
    set ::clock_tree_built 1
}
read_constraints [expr {$mode eq "shift" ? "constraints/fecrx_shift.sdc" : "constraints/fecrx.sdc"}]
if {$stage in {grt route final eco}} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}
puts "Mode $mode, stage $stage"
report_timing_summary slow
