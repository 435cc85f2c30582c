# Detailed routing on met1 to met4

source flow/setup.tcl
source flow/reports.tcl
load_stage grt
set ::clock_tree_built 1
read_constraints


# Detailed routing stops after ten iterations (the router's default is 64), or after
# FECRX_ROUTE_ITERATIONS; the run records say which. Runs 34 and 39 ended at ten: their last four
# passes lowered the count by 10 to 15% in all (run 39: 730, 671, 663, 647, then 560 left), and the
# ECO stage's own detailed route continues on the same wires for up to twenty more.
# What it leaves is in route_drc.rpt and listed by the routing check; the violations after each
# iteration are written beside it, for locating what a stopped run left.
set route_iterations [expr {[info exists ::env(FECRX_ROUTE_ITERATIONS)] ? $::env(FECRX_ROUTE_ITERATIONS) : 10}]
# Every access via stands inside its pin's li1 (via-in-pin on li1), so that B0's route, which
# routes the pins of its changed nets again under the same rule, leaves li1 as A0 drew it. Without
# the rule, run 47's B0 moved 18 A0 vias whose li1 enclosure stood 5 nm outside the pin, and li1
# differed there. A trial of the rule from run 42's global route (run 45) left 71,050, 25,080 and
# 21,683 violations after three passes (68,713, 22,530 and 20,092 without it) and no pin without an
# access point.
set route_arguments [list \
    -output_drc $build/route_drc.rpt -output_maze $build/route_maze.log -verbose 1 \
    -droute_end_iter $route_iterations -drc_report_iter_step 1 \
    -via_in_pin_bottom_layer li1 -via_in_pin_top_layer li1]
detailed_route {*}$route_arguments
write_db $build/route_first.odb

# Violations left by the router, counted from its report
proc route_violations {report} {
    if {![file exists $report]} {
        error "no routing violation report at $report"
    }
    set count 0
    set stream [open $report]
    while {[gets $stream line] >= 0} {
        if {[string match "violation type:*" [string trim $line]]} {
            incr count
        }
    }
    close $stream
    return $count
}
set violations [route_violations $build/route_drc.rpt]
puts "Routing violations left: $violations"

# Antennas after routing
# Each repair needs another routing pass, so at most three are made, and only on a clean route: on
# a route with violations each pass would work them all again, and the antennas are listed instead.
if {$violations == 0} {
    for {set round 0} {$round < 3} {incr round} {
        if {![check_antennas -report_file $build/route_antennas.rpt]} {
            break
        }
        repair_antennas sky130_fd_sc_hd__diode_2 -iterations 2 -ratio_margin 30
        detailed_route {*}$route_arguments
    }
} else {
    puts "Antenna repair skipped: $violations routing violations left"
}
check_antennas -report_file $build/route_antennas.rpt

if {![design_is_routed]} {
    error "design has unrouted nets"
}
report_design_area
stage_done route
