# Repair and detailed placement

source flow/setup.tcl
source flow/spares.tcl
source flow/reports.tcl
source flow/fanout.tcl
source flow/clock_gates.tcl
load_stage global
read_constraints
free_test_inputs
apply_dont_use

# Spare gates stay as placed and sized. Their flops stay free, or the tree builder stops on them.
set spare_cells {}
dict for {prefix members} [spare_groups] {
    foreach inst $members {
        lappend spare_cells $inst
        if {![string match *sdf* [[$inst getMaster] getName]]} {
            set_dont_touch [get_cells [$inst getName]]
        }
    }
}

# Clock gates at their registers
split_clock_gates 32

# Electrical repair
buffer_high_fanout_nets
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4
repair_design -slew_margin 10 -cap_margin 10
report_checks -path_delay max -fields {slew cap fanout} -digits 3

# Setup repair at placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_utilization 70

# Legal placement
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# Setup repair on the legal placement
# Legalization moves the repaired cells, and in run 7 the worst slack went from -0.197 ns at the end
# of repair to -0.372 ns on the saved database. A second round on the legal placement repairs
# against the figure that the stage reports.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_utilization 70
detailed_placement
foreach inst $spare_cells {
    $inst setPlacementStatus FIRM
}
check_placement -verbose

estimate_parasitics -placement
report_region_utilization
report_unit_locations
report_timing_summary slow

stage_done place
