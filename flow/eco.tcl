# Timing ECO on the routed database
# Setup and hold are repaired on extracted parasitics; only new and resized cells move, and only
# the nets whose pins changed are routed again.

source flow/setup.tcl
source flow/reports.tcl
read_timing
read_db $build/final.odb
set_wire_estimates
set_layers
set ::clock_tree_built 1
read_constraints
free_test_inputs
apply_dont_use

set block [ord::get_db_block]

# Parasitics
# The sign-off run's extraction where it exists, else the flow's own nominal one at both corners.
set signoff_parasitics build/signoff-full/parasitics
foreach corner {slow fast} {
    set spef $signoff_parasitics/$corner.spef
    if {![file exists $spef]} {
        set spef $build/views/fecrx.spef
    }
    puts "ECO: $spef at corner $corner"
    read_spef -corner $corner $spef
}
report_timing_summary slow

proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set entries {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend entries [list [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]]
        }
        dict set pins [$net getName] [lsort $entries]
    }
    return $pins
}

remove_fillers
set before [net_pins]
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

# Repair
global_route -start_incremental
repair_timing -setup -setup_margin 0.02 -repair_tns 100 -max_utilization 75
repair_timing -hold -hold_margin 0.03 -max_utilization 75

# Legalize the new and resized cells only
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [lindex [dict get $masters $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets whose pins were added, removed, resized or moved lose their wires and are routed again.
set after [net_pins]
set rerouted 0
dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
        continue
    }
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
puts "ECO: $rerouted nets to route again"
global_route -end_incremental -congestion_report_file $build/congestion_eco.rpt

set route_arguments [list \
    -output_drc $build/eco_drc.rpt -verbose 1]
detailed_route {*}$route_arguments

# Rerouted long nets can break the antenna rule again.
for {set round 0} {$round < 3} {incr round} {
    if {![check_antennas -report_file $build/eco_antennas.rpt]} {
        break
    }
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 2 -ratio_margin 30
    detailed_route {*}$route_arguments
}

filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_placement -verbose
estimate_parasitics -global_routing
report_timing_summary slow
stage_done eco
