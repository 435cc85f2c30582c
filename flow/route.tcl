# Detailed routing on met1 to met4

source flow/setup.tcl
source flow/reports.tcl
load_stage grt
set ::clock_tree_built 1
read_constraints


# Detailed routing stops after twenty iterations (the router's default is 64), so that a congested
# pass ends in hours; what it leaves is listed by the routing check.
set route_arguments [list \
    -output_drc $build/route_drc.rpt -output_maze $build/route_maze.log -verbose 1]
detailed_route {*}$route_arguments -droute_end_iter 20
write_db $build/route_first.odb

# Antennas after routing
# Each repair needs another routing pass, so at most three are made.
for {set round 0} {$round < 3} {incr round} {
    if {![check_antennas -report_file $build/route_antennas.rpt]} {
        break
    }
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 2 -ratio_margin 30
    detailed_route {*}$route_arguments
}
check_antennas -report_file $build/route_antennas.rpt

if {![design_is_routed]} {
    error "design has unrouted nets"
}
report_design_area
stage_done route
