# Clock trees of core_clk and axi_clk, and timing repair on the propagated clocks

source flow/setup.tcl
source flow/reports.tcl
source flow/clock_gates.tcl
source flow/clock_report.tcl
source flow/scan_outputs.tcl
load_stage place
read_constraints
free_test_inputs
apply_dont_use

set block [ord::get_db_block]
set microns [expr {double([$block getDbUnitsPerMicron])}]

gate_scan_outputs

# SRAM clock pins
# Left on the clock net, the macros would get a macro tree of their own, clocked well ahead of the
# flops around them. They are taken off the net here and joined to a leaf of the register tree
# after it is built.
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin {clk0 clk1} {
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        lappend sram_clock_pins $iterm [$net getName]
        $iterm disconnect
    }
}

# Tree
repair_clock_inverters
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
clock_tree_synthesis -sink_clustering_enable -balance_levels -repair_clock_nets -apply_ndr none \
    -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}

# Clock inputs
# A small buffer outside the block drives each clock port, and the tree builder puts the root in
# the middle of the registers, a millimetre or more away, with the wire to it unbuffered. Each
# port therefore gets a clock buffer beside its pin and repeaters about every 500 um toward the
# tree's root. The builder skips a net that already has clock buffers, so this follows the tree.
# Each buffer goes in ahead of the net's loads, so they are inserted from the root backwards.
proc buffer_clock_port {port} {
    set block [ord::get_db_block]
    set microns [expr {double([$block getDbUnitsPerMicron])}]
    set bterm [$block findBTerm $port]
    set box [$bterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2 / $microns}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2 / $microns}]
    set sum_x 0.0
    set sum_y 0.0
    set sinks [[$bterm getNet] getITerms]
    foreach iterm $sinks {
        lassign [[$iterm getInst] getLocation] x y
        set sum_x [expr {$sum_x + $x / $microns}]
        set sum_y [expr {$sum_y + $y / $microns}]
    }
    set centre_x [expr {$sum_x / [llength $sinks]}]
    set centre_y [expr {$sum_y / [llength $sinks]}]

    set core [$block getCoreArea]
    set inner_x [expr {min(max($pin_x, [$core xMin] / $microns + 10), [$core xMax] / $microns - 10)}]
    set inner_y [expr {min(max($pin_y, [$core yMin] / $microns + 10), [$core yMax] / $microns - 10)}]
    set distance [expr {hypot($centre_x - $inner_x, $centre_y - $inner_y)}]
    set steps [expr {max(1, int(ceil($distance / 500.0)))}]
    set net_name [[$bterm getNet] getName]
    for {set step [expr {$steps - 1}]} {$step >= 0} {incr step -1} {
        set fraction [expr {double($step) / $steps}]
        set x [expr {$inner_x + $fraction * ($centre_x - $inner_x)}]
        set y [expr {$inner_y + $fraction * ($centre_y - $inner_y)}]
        insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net $net_name -location [list $x $y] \
            -buffer_name ${port}_input_$step -net_name ${port}_input_net_$step
    }
    puts "Clock: $port buffered in $steps steps over [format %.0f $distance] um"
}
foreach port {core_clk axi_clk} {
    buffer_clock_port $port
}

# Gated branches and axi_clk against the free core_clk registers
# Timing is read on the propagated tree for this, with the SRAMs still off the tree.
set ::clock_tree_built 1
read_constraints
free_test_inputs
estimate_parasitics -placement
balance_clock_branches 0.12 sky130_fd_sc_hd__clkdlybuf4s50_1 1.0 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_16

# SRAMs on the register tree
# Each clock pin joins the leaf net that drives the registers capturing its port's read data, so
# the macro is clocked with them and the read path sees no skew. Where those registers sit behind
# a clock gate, or the port's read data is unused, the pin takes the ungated leaf nearest to it.
# The macro must see every edge, so a gated leaf never serves.
proc ungated_leaf {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return 1
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![regexp {^sky130_fd_sc_hd__(clk)?buf_} [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set leaves [dict create]
set checked [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^sky130_fd_sc_hd__s?df} [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [dict exists $checked [$net getName]]} {
        continue
    }
    dict set checked [$net getName] 1
    if {[ungated_leaf $net]} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                dict set leaves [$net getName] [list $net {*}[pin_centre $iterm]]
            }
        }
    }
}

proc capture_leaf {clock_pin leaves} {
    set sram [$clock_pin getInst]
    set port [string index [[$clock_pin getMTerm] getName] end]
    lassign [pin_centre $clock_pin] pin_x pin_y
    set best NULL
    set best_distance 1e30
    foreach iterm [$sram getITerms] {
        if {![string match dout$port* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            set register_clock [[$load getInst] findITerm CLK]
            if {$register_clock eq "NULL" || [$register_clock getNet] eq "NULL"} {
                continue
            }
            set name [[$register_clock getNet] getName]
            if {![dict exists $leaves $name]} {
                continue
            }
            lassign [dict get $leaves $name] net x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    if {$best ne "NULL"} {
        return $best
    }
    dict for {name entry} $leaves {
        lassign $entry net x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

foreach {iterm root_name} $sram_clock_pins {
    set leaf [capture_leaf $iterm $leaves]
    $iterm connect $leaf
    puts "Clock: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$leaf getName]"
}

# Timing on the built tree
# The SDC is read again with the tree built, so clocks are propagated and the port budgets count
# from the registers' mean clock arrival.
set ::clock_tree_built 1
read_constraints
free_test_inputs

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
estimate_parasitics -placement

# Port registers on late leaves
# The port budgets count from the registers' mean clock arrival, and a port register may end at
# most 500 ps from it. The builder balances leaves only roughly: on run 25's tree four client-data
# registers shared a leaf 0.575 ns after the mean, while the other port registers were within
# 0.2 ns. A port register more than 0.35 ns after the mean moves to the nearest leaf whose
# registers arrive, on average, within 0.08 ns of the mean. On run 25's tree that moved the four
# registers to a leaf 71 to 105 um away and brought the latest port register to 0.195 ns after
# the mean; hold is repaired afterwards. Only ungated leaves serve: in run 31 five client-data
# registers went to a leaf behind a clock gate, and the final netlist was no longer equivalent.
proc move_late_port_registers {} {
    set block [ord::get_db_block]
    set late_limit 0.35
    set leaf_tolerance 0.08
    set arrivals {}
    set leaf_arrivals [dict create]
    foreach pin [get_pins -hierarchical */CLK] {
        if {![regexp {^sky130_fd_sc_hd__s?df} [get_property [get_cells -of_objects $pin] ref_name]]} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        if {[clock_root $iterm] ne "core_clk"} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        lappend arrivals $arrival
        dict lappend leaf_arrivals [[$iterm getNet] getName] $arrival
    }
    if {![llength $arrivals]} {
        error "no core_clk register arrivals"
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
    set leaves {}
    dict for {name values} $leaf_arrivals {
        set net [$block findNet $name]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match *__clkbuf_* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        if {![ungated_leaf $net]} {
            continue
        }
        set leaf_mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
        if {abs($leaf_mean - $mean) < $leaf_tolerance} {
            lappend leaves [list $net {*}[[$driver getInst] getLocation]]
        }
    }
    set moved 0
    foreach pin [port_register_pins [get_ports line_*] [get_ports client_*]] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival - $mean < $late_limit} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        lassign [[$iterm getInst] getLocation] x y
        set best NULL
        set best_distance 1e30
        foreach leaf $leaves {
            lassign $leaf net leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
        if {$best eq "NULL"} {
            error "no leaf within $leaf_tolerance ns of the mean for [get_full_name $pin]"
        }
        $iterm disconnect
        $iterm connect $best
        puts [format "Clock: %s from %.3f ns to leaf %s, %.0f um away" [get_full_name $pin] $arrival \
            [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
        incr moved
    }
    puts [format "Clock: %d port registers moved, mean arrival %.3f ns" $moved $mean]
}
move_late_port_registers
estimate_parasitics -placement

puts "Clock tree before repair:"
report_clock_arrivals
report_timing_summary slow

# Repair at both corners
# Hold is repaired with a margin, since placement estimates read a little better than extracted
# parasitics at the fast corner.
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_utilization 70
repair_timing -hold -hold_margin 0.08 -max_utilization 70 -max_buffer_percent 30

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_region_utilization
report_clock_arrivals
report_timing_summary slow
report_worst_slack -min -digits 3

stage_done cts
