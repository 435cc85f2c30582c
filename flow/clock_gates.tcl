# Clock gates: split by location before the tree, balanced against the free registers after it

# Synthesis gives one gate to each load enable, wherever its registers lie. A gate whose registers
# span the die gets a deep tree of its own below it, so the gate is clocked nanoseconds ahead of its
# registers and its enable loses that time (run 8: -0.450 ns at a gate's GATE pin). Each gate is
# therefore split into copies of at most max_sinks registers that lie together, and every copy is
# moved to the centre of its registers. A copy shares the original's CLK, GATE and SCE nets.
proc gate_sinks {gate} {
    set sinks {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm getInst] ne $gate} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

proc sink_location {iterm} {
    return [[$iterm getInst] getLocation]
}

# Halves along the longer side until each part is small enough
proc split_by_location {sinks max_sinks} {
    if {[llength $sinks] <= $max_sinks} {
        return [list $sinks]
    }
    set xs [lmap iterm $sinks {lindex [sink_location $iterm] 0}]
    set ys [lmap iterm $sinks {lindex [sink_location $iterm] 1}]
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$span_x >= $span_y ? 0 : 1}]
    set keyed [lmap iterm $sinks {list [lindex [sink_location $iterm] $axis] $iterm}]
    set sorted [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $max_sinks] \
        [split_by_location [lrange $sorted $half end] $max_sinks]]
}

proc centre_of {sinks} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $sinks {
        lassign [sink_location $iterm] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    return [list [expr {round($sum_x / [llength $sinks])}] [expr {round($sum_y / [llength $sinks])}]]
}

proc split_clock_gates {max_sinks} {
    set block [ord::get_db_block]
    set gates {}
    foreach inst [$block getInsts] {
        if {[string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} {
            lappend gates $inst
        }
    }
    set added 0
    foreach gate $gates {
        set sinks [gate_sinks $gate]
        set groups [split_by_location $sinks $max_sinks]
        set name [$gate getName]
        set net_name [[[$gate findITerm GCLK] getNet] getName]
        lassign [centre_of [lindex $groups 0]] x y
        $gate setLocation $x $y
        set copy 0
        foreach group [lrange $groups 1 end] {
            incr copy
            set clone [odb::dbInst_create $block [$gate getMaster] ${name}_copy$copy]
            foreach pin {CLK GATE SCE} {
                [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set clock [odb::dbNet_create $block ${net_name}_copy$copy]
            [$clone findITerm GCLK] connect $clock
            foreach iterm $group {
                $iterm disconnect
                $iterm connect $clock
            }
            lassign [centre_of $group] x y
            $clone setLocation $x $y
            $clone setPlacementStatus PLACED
            incr added
        }
    }
    puts "Clock gates: [llength $gates] gates, $added copies added for at most $max_sinks registers each"
}

# Branches against the free core_clk registers
# The tree builder balances the gated branches against the free registers only roughly: in run 8 the
# registers behind some gates were clocked up to 3.5 ns ahead of the rest. axi_clk's tree is small
# and ends 4 ns ahead of core_clk's, though the two clocks are timed together. After the tree,
# axi_clk's root and then each gate whose registers are early on average get delay cells until
# their mean is within the tolerance of the free core_clk registers' mean. A late branch is left
# alone, since no delay can be taken out; the report lists it.

# The gate or clock port above a register's clock pin, found by walking the tree up through buffers
proc branch_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 96} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver NULL
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        if {[string match sky130_fd_sc_hd__sdlclkp_* [[$driver getMaster] getName]]} {
            return [$driver getName]
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# Register clock pins by branch: the gate's name, or the clock port for registers with no gate
proc branch_pins {} {
    set branches [dict create]
    foreach pin [get_pins -hierarchical */CLK] {
        set cell [get_cells -of_objects $pin]
        if {![regexp {^sky130_fd_sc_hd__s?df} [get_property $cell ref_name]]} {
            continue
        }
        set root [branch_root [sta::sta_to_db_pin $pin]]
        if {$root ne ""} {
            dict lappend branches $root $pin
        }
    }
    return $branches
}

proc mean_arrival {pins} {
    set sum 0.0
    set count 0
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne "" && abs($arrival) < 1e6} {
            set sum [expr {$sum + $arrival}]
            incr count
        }
    }
    return [expr {$count ? $sum / $count : ""}]
}

# The net that feeds a clock's tree: below the port's chain of input buffers
proc tree_root_net {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    while 1 {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1 || ![string match ${port}_input_* [[[lindex $loads 0] getInst] getName]]} {
            return $net
        }
        set net [[[lindex $loads 0] getInst] findITerm X]
        set net [$net getNet]
    }
}

# One delay cell ahead of a pin, or ahead of every load of a net
# Cells and nets get different base names. The tool numbers both from one counter, and with one
# base name the 24 delay cells at axi_clk's root in run 31 gave a cell and a net the same name,
# which no Verilog netlist can hold.
proc insert_delay {cell location name {load_pin ""}} {
    if {$load_pin eq ""} {
        insert_buffer -buffer_cell $cell -net $name -location $location -buffer_name ${name}_delay -net_name ${name}_delay_net
    } else {
        insert_buffer -buffer_cell $cell -net [get_nets -of_objects $load_pin] -load_pins $load_pin \
            -location $location -buffer_name ${name}_delay -net_name ${name}_delay_net
    }
}

proc axi_root_delay {cell microns} {
    set net [tree_root_net axi_clk]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
        }
    }
    insert_delay $cell [list [expr {$x / $microns}] [expr {$y / $microns}]] [$net getName]
}

# axi_clk's root comes first, since it moves every branch below it. Its first cell takes the
# tree's load and is a strong buffer. The ones ahead of it drive a single input: a coarse cell
# while the root is early by more than coarse_ns, then fine cells. Run 12 overshot by 0.46 ns
# with a coarse cell chosen without that bound, and run 31, with fine cells only, stopped at the
# limit of 24 while still 0.57 ns early. Then each pass gives every early gate one coarse delay
# cell while it is early by more than coarse_ns, else one fine cell.
proc balance_clock_branches {tolerance coarse_cell coarse_ns fine_cell root_cell} {
    set block [ord::get_db_block]
    set microns [expr {double([$block getDbUnitsPerMicron])}]
    set gate_pins [dict create]
    foreach cell [get_cells *] {
        if {[string match sky130_fd_sc_hd__sdlclkp_* [get_property $cell ref_name]]} {
            dict set gate_pins [[sta::sta_to_db_inst $cell] getName] [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
        }
    }
    set branches [branch_pins]
    if {![dict exists $branches core_clk]} {
        error "no free core_clk registers found on the clock tree"
    }
    set target [mean_arrival [dict get $branches core_clk]]
    puts [format "Clock branches: free core_clk registers' mean arrival %.3f ns" $target]
    set inserted [dict create]

    for {set step 0} {$step < 24 && [dict exists $branches axi_clk]} {incr step} {
        set early [expr {$target - [mean_arrival [dict get $branches axi_clk]]}]
        if {$early <= $tolerance} {
            break
        }
        if {$step == 0} {
            set cell $root_cell
        } elseif {$early > $coarse_ns} {
            set cell $coarse_cell
        } else {
            set cell $fine_cell
        }
        axi_root_delay $cell $microns
        dict incr inserted axi_clk
        estimate_parasitics -placement
    }

    for {set pass 0} {$pass < 12} {incr pass} {
        set added 0
        dict for {name pins} $branches {
            if {$name in {core_clk axi_clk}} {
                continue
            }
            set early [expr {$target - [mean_arrival $pins]}]
            if {$early <= $tolerance} {
                continue
            }
            set cell [expr {$early > $coarse_ns ? $coarse_cell : $fine_cell}]
            dict incr inserted $name
            set step [dict get $inserted $name]
            lassign [[$block findInst $name] getLocation] x y
            insert_delay $cell [list [expr {$x / $microns}] [expr {$y / $microns}]] ${name}_$step [dict get $gate_pins $name]
            incr added
        }
        if {!$added} {
            break
        }
        estimate_parasitics -placement
    }

    set total 0
    dict for {name pins} $branches {
        set cells [expr {[dict exists $inserted $name] ? [dict get $inserted $name] : 0}]
        incr total $cells
        set offset [expr {[mean_arrival $pins] - $target}]
        if {$cells || abs($offset) > $tolerance} {
            puts [format "Clock branches: %-40s %2d delay cells, mean %+.3f ns from the free core_clk registers'" $name $cells $offset]
        }
    }
    puts "Clock branches: $total delay cells inserted"
}
