# Global routing and antenna repair

source flow/setup.tcl
source flow/reports.tcl
load_stage cts
set ::clock_tree_built 1
read_constraints
free_test_inputs
apply_dont_use

# Layer adjustments
# met1 is mostly taken by the cells' pins and rails, and met4 by the grid's straps, so part of each
# is reserved for the detailed router. At 0.45 and 0.35 on met1 and met2, run 22's tree left 20,418
# tracks of overflow; at 0.30 and 0.25 a probe of the same tree left 12,176, with met1 and met2 at
# 60% and 55% of what remained. Most of either figure lies over the macros, where no reserve helps,
# so the lower reserve is taken.
set_global_routing_layer_adjustment met1 0.30
set_global_routing_layer_adjustment met2 0.25
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10

pin_access
global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $build/congestion.rpt -verbose
save_image -resolution 4 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {{Heat Maps/Routing Congestion} true} $build/congestion.png

# No timing repair on global-route parasitics
# The router's thirty congestion iterations send some nets round the macros: in run 22 a capture
# register's net into the readout select grew to 1.59 pF, and repair here started at -8.449 ns
# against -0.380 ns on placement parasitics, and had not finished after more than half an hour.
# With five iterations the same tree timed at -0.91 ns. Repair on such estimates buffers detours
# that detailed routing need not keep, so setup and hold are repaired once, on the routed and
# extracted database (the ECO stage).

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
