# Global routing, repair on routed estimates, antenna repair

source flow/setup.tcl
source flow/reports.tcl
load_stage cts
set ::clock_tree_built 1
read_constraints
free_test_inputs
apply_dont_use

# Layer adjustments
# met1 is mostly taken by the cells' pins and rails, and met4 by the grid's straps. Reserving more
# of the lower layers here leaves the detailed router room to finish, at a small cost in wire length.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10

pin_access
global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $build/congestion.rpt -verbose
save_image -resolution 4 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {{Heat Maps/Routing Congestion} true} $build/congestion.png

# Repair on global-route parasitics
# Slew and capacitance were repaired at placement and after the tree. A repair_design here, on
# global-route parasitics, had not finished its first pass over 126,299 nets after 74 minutes
# (run 12), so only timing is repaired here; the routed ECO stage repairs on extracted parasitics.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_utilization 72
repair_timing -hold -hold_margin 0.05 -max_utilization 72 -max_buffer_percent 30
global_route -start_incremental
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
global_route -end_incremental -congestion_report_file $build/congestion_repair_timing.rpt

# Antennas
# The SRAM inputs carry a gate area in the run-time LEFs, so nets into them are repaired too.
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $build/grt_antennas.rpt

estimate_parasitics -global_routing
report_region_utilization
report_timing_summary slow
write_guides $build/route.guide
stage_done grt
