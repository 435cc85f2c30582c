# B0 stepping: metal-only ECO on the A0 routed database, built from spare groups

source flow/setup.tcl
source flow/spares.tcl
source flow/export.tcl

set start $build/final.odb
if {[info exists ::env(FECRX_ECO_START)]} {
    set start $::env(FECRX_ECO_START)
}
set out build/b0/flow
file mkdir $out/views

read_db $start
set_layers
set block [ord::get_db_block]
set microns [expr {double([$block getDbUnitsPerMicron])}]

# The keep-out box goes to the finish session, whose database is read from DEF and would
# otherwise lack it; the abstract is cut to it.
set channel [open $out/keepout.txt w]
puts $channel [[odb::dbStringProperty_find $block fecrx_keepout] getValue]
close $channel

set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getId] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Net that carries a signal at its source, ahead of any buffers and inverters, and whether the
# source is the signal's complement
proc signal_source {net} {
    set inverted 0
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
        set master [[[$driver getInst] getMaster] getName]
        if {[regexp {__(inv|clkinv|clkinvlp|bufinv)_\d+$} $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![regexp {__(buf|bufbuf|clkbuf|clkdlybuf\w+|dlygate\w+|dlymetal\w+)_\d+$} $master]} {
            break
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return [list $net $inverted]
}

proc box_center {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Mean place of the cells and ports on some nets
proc net_center {nets} {
    set points {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            lappend points [box_center [[$iterm getInst] getBBox]]
        }
        foreach port [$net getBTerms] {
            lappend points [box_center [$port getBBox]]
        }
    }
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Spare cells
# A group's flops are clocked from the port at the root of their clock net.
set spares {}
set spare_group [dict create]
set tie_cells [dict create]
foreach {group members} [spare_groups] {
    set clock ""
    foreach inst $members {
        if {[string match *__conb_* [[$inst getMaster] getName]]} {
            dict set tie_cells $group $inst
        } elseif {[[$inst getMaster] isSequential]} {
            set root [lindex [signal_source [[$inst findITerm CLK] getNet]] 0]
            set clock [lmap port [$root getBTerms] {$port getName}]
        }
    }
    foreach inst $members {
        set master [[$inst getMaster] getName]
        foreach {pattern kind} {*__sdfrtp_* flop *__mux2_* mux *__nand2_* nand *__nor2_* nor *__inv_* inverter *__xor2_* xor} {
            if {[string match $pattern $master]} {
                lappend spares [list $inst $kind $group $clock]
                dict set spare_group $inst $group
            }
        }
    }
}
puts "B0 ECO: [dict size $tie_cells] spare groups, [llength $spares] spare cells"

# Tie net of a spare's own group, made where the group's tie output has none
proc tie_net {spare level} {
    global block tie_cells spare_group
    set group [dict get $spare_group $spare]
    set tie [dict get $tie_cells $group]
    set iterm [$tie findITerm [dict get {high HI low LO} $level]]
    if {[$iterm getNet] eq "NULL"} {
        connect $tie [[$iterm getMTerm] getName] [odb::dbNet_create $block "${group}.tie_$level"]
    }
    return [$iterm getNet]
}

# The nearest free spare of a kind to a point, as its index among the spares and its distance.
# A flop can be asked for on one clock, and a spare can be asked for in some groups only.
proc nearest_spare {kind center {clock ""} {groups ""}} {
    global spares
    lassign $center x y
    set best -1
    set best_distance 0
    set index 0
    foreach spare $spares {
        lassign $spare inst spare_kind group spare_clock
        if {$spare_kind eq $kind && ($clock eq "" || $clock eq $spare_clock) && ($groups eq "" || $group in $groups)} {
            lassign [box_center [$inst getBBox]] spare_x spare_y
            set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
            if {$best < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
        }
        incr index
    }
    return [list $best $best_distance]
}

# The spare taken leaves the free list, and its output net is renamed to the signal it now
# carries. A flop also takes the name of the register it now holds, since the RTL check pairs
# registers by name and would otherwise pair it with the spare of the same name in the RTL.
set used [dict create]
proc take_spare {change kind center output {clock ""} {groups ""}} {
    global spares used microns
    lassign [nearest_spare $kind $center $clock $groups] best distance
    if {$best < 0} {
        error "B0 ECO: no free spare $kind[expr {$clock eq "" ? "" : " on $clock"}] for $change"
    }
    lassign [lindex $spares $best] inst kind group
    set spares [lreplace $spares $best $best]
    dict lappend used $change [list [$inst getName] $inst $group [expr {$distance / $microns}]]
    set pin [dict get {flop Q mux X xor X nand Y nor Y inverter Y} $kind]
    [[$inst findITerm $pin] getNet] rename $output
    if {$kind eq "flop"} {
        $inst rename ${output}_reg
    }
    return $inst
}

# Spares are marked do-not-touch against repair, which also bars any change of their
# connections: the mark is lifted for each change and set again.
set touched [dict create]
proc connect {inst pin net} {
    global touched
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    set marked [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {$old ne "NULL"} {
        $iterm disconnect
        dict set touched $old 1
    }
    $iterm connect $net
    $inst setDoNotTouch $marked
    dict set touched $net 1
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
}

# Flop that drives an output port through its buffers
proc port_flop {port} {
    global block
    set net [lindex [signal_source [[$block findBTerm $port] getNet]] 0]
    set inst [[$net getFirstOutput] getInst]
    if {![[$inst getMaster] isSequential]} {
        error "B0 ECO: $port is not driven by a flop"
    }
    return $inst
}

proc find_net {name} {
    global block
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "B0 ECO: no net $name in the A0 database"
    }
    return $net
}

# Change 1: a codeword with eight solved errors is not corrected
# Synthesis drives most readout logic from the complement of the correction enable and keeps the
# named net only through an inverter. The patch therefore goes on the enable's source net, ahead
# of any buffers and inverters, and takes over all of its loads. The solved counts are flattened
# four bits a codeword, so bit 3 of codeword q is bit 4q+3.
# A group has one MUX2, and the 16 codewords lie close together. Once a group's MUX2 is taken, a
# codeword nearer to that group than to any free MUX2 takes the group's NOR2 and an inverter
# instead. That shortens the longest connections and, at two gates for each MUX2 taken before,
# keeps the change within 24 gates.
set change "eight-error readout"
set mux_groups {}
foreach enable [$block getNets] {
    if {![regexp {^u_rs_corrector\.codeword_correction_enable\\\[(\d+)\\\]$} [$enable getName] -> codeword]} {
        continue
    }
    set count [find_net "u_rs_corrector.codeword_solved_count\\\[[expr {4 * $codeword + 3}]\\\]"]
    lassign [signal_source $enable] source inverted
    set center [net_center [list $source $count]]
    set loads [lmap iterm [$source getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set iterm
    }]
    set name [expr {$inverted ? "b0_correction_disable_$codeword" : "b0_correction_enable_$codeword"}]

    # The mux selects the tie level that means no correction: low for the enable, high for its
    # complement.
    lassign [nearest_spare mux $center] mux_index mux_distance
    set nor_index -1
    if {[llength $mux_groups]} {
        lassign [nearest_spare nor $center "" $mux_groups] nor_index nor_distance
    }
    if {$nor_index < 0 || $mux_distance <= $nor_distance} {
        set gate [take_spare $change mux $center $name]
        lappend mux_groups [dict get $spare_group $gate]
        connect $gate A0 $source
        connect $gate S $count
        if {$inverted} {
            connect $gate A1 [tie_net $gate high]
        }
    } elseif {$inverted} {
        set nor [take_spare $change nor $center b0_correction_enable_$codeword "" $mux_groups]
        set gate [take_spare $change inverter $center $name "" [list [dict get $spare_group $nor]]]
        connect $nor A $source
        connect $nor B $count
        connect $gate A [output_net $nor]
    } else {
        set gate [take_spare $change nor $center $name "" $mux_groups]
        set inverter [take_spare $change inverter $center b0_correction_disable_a0_$codeword "" [list [dict get $spare_group $gate]]]
        connect $inverter A $source
        connect $gate A [output_net $inverter]
        connect $gate B $count
    }
    foreach iterm $loads {
        connect [$iterm getInst] [[$iterm getMTerm] getName] [output_net $gate]
    }
}

# Change 2: sticky STATUS bit 4 for stage-two failures, ORed into irq
# The flops come from the axi_clk groups nearest the hook nets, and each gate from the group
# nearest the pins it joins.
set hook [find_net u_regs.status_hook_s2_uncorrectable]
set clear_strobe [find_net u_regs.status_clear_strobe]
set read_select [find_net u_regs.status_read_select]
set data_held [find_net u_regs.data_held]
set write_data [[$block findBTerm {s_axi_wdata[4]}] getNet]
set irq_flop [port_flop irq]
set read_flop [port_flop {s_axi_rdata[4]}]
set change "stage-two status"
set hooks [net_center [list $hook $clear_strobe $read_select]]

# The held data bits load on the select of their feedback mux, which gives the write-data take.
set held_bit [find_net {u_regs.held_data\[0\]}]
set held_register [[$held_bit getFirstOutput] getInst]
set held_mux [[lindex [signal_source [[$held_register findITerm D] getNet]] 0] getFirstOutput]
if {![string match *__mux2_* [[[$held_mux getInst] getMaster] getName]]
    || [lindex [signal_source [[[$held_mux getInst] findITerm A0] getNet]] 0] ne $held_bit} {
    error "B0 ECO: held_data\[0\] has no feedback mux"
}
set data_take [[[$held_mux getInst] findITerm S] getNet]

# held_data[4] has no reset in the RTL, so its flop's reset is tied off.
set held_flop [take_spare $change flop $hooks {u_regs.held_data\[4\]} axi_clk]
set held [output_net $held_flop]
set held_next [take_spare $change mux [net_center [list $data_take $held $write_data]] b0_held_data_4_next]
connect $held_next S $data_take
connect $held_next A0 $held
connect $held_next A1 $write_data
connect $held_flop D [output_net $held_next]
connect $held_flop RESET_B [tie_net $held_flop high]

set write_mux [take_spare $change mux [net_center [list $data_held $held $write_data]] b0_write_data_4]
connect $write_mux S $data_held
connect $write_mux A0 $write_data
connect $write_mux A1 $held

set clear_n [take_spare $change nand [net_center [list $clear_strobe [output_net $write_mux]]] b0_status_clear_4_n]
connect $clear_n A $clear_strobe
connect $clear_n B [output_net $write_mux]

set status_flop [take_spare $change flop $hooks u_regs.status_s2_uncorrectable axi_clk]
set status [output_net $status_flop]
set kept [take_spare $change mux [net_center [list [output_net $clear_n] $status]] b0_status_s2_kept]
connect $kept S [output_net $clear_n]
connect $kept A1 $status

set next_n [take_spare $change nor [net_center [list [output_net $kept] $hook]] b0_status_s2_next_n]
connect $next_n A [output_net $kept]
connect $next_n B $hook
set next [take_spare $change inverter [box_center [$next_n getBBox]] u_regs.status_s2_uncorrectable_next]
connect $next A [output_net $next_n]
connect $status_flop D [output_net $next]

set irq_next [[$irq_flop findITerm D] getNet]
set irq_mux [take_spare $change mux [net_center [list $irq_next [output_net $next]]] b0_irq_next]
connect $irq_mux S [output_net $next]
connect $irq_mux A0 $irq_next
connect $irq_mux A1 [tie_net $irq_mux high]
connect $irq_flop D [output_net $irq_mux]

set read_value [[$read_flop findITerm D] getNet]
set read_mux [take_spare $change mux [net_center [list $read_value $read_select $status]] b0_read_value_4]
connect $read_mux S $read_select
connect $read_mux A0 $read_value
connect $read_mux A1 $status
connect $read_flop D [output_net $read_mux]

# Spares used against the limit of 30 a change
set limit 30
set over {}
dict for {change gates} $used {
    puts "B0 ECO: $change uses [llength $gates] of $limit spare gates"
    foreach gate $gates {
        lassign $gate name inst group distance
        puts [format "  %-34s %-26s %-22s %6.1f um from its pins" [string map {\\ ""} $name] \
            [[$inst getMaster] getName] [string map {\\ ""} $group] $distance]
    }
    if {[llength $gates] > $limit} {
        lappend over $change
    }
}
if {[llength $over]} {
    error "B0 ECO: over $limit spare gates in: [join $over {, }]"
}

# Routing of the changed nets
# Only connections changed, so every touched net loses its wires and is routed again on met1 to
# met4, in a scratch design of its own (flow/eco_b0_route.tcl). In place, on run 42's database,
# the router also reworked A0's nets around its own and around A0's violations: 333 nets were
# routed again for the 99 that the ECO touched, and their new access vias changed li1 in 27
# places. In the scratch design every other routed net is a special net, whose wires the router
# only avoids (scripts/b0_hold_nets.py), so A0's wiring stays as it was.
puts "B0 ECO: [dict size $touched] nets to route again"
set channel [open $out/eco_touched.txt w]
foreach net [dict keys $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    puts $channel [$net getName]
}
close $channel

# Every cell keeps its master, place and orientation, and none is added. The cells as they now
# stand go to eco_cells.txt, against which flow/eco_b0_finish.tcl checks the routed design.
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells [$inst getId]]} {
        lappend changed "$name added"
    } elseif {[dict get $start_cells [$inst getId]] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        lappend changed "$name [dict get $start_cells [$inst getId]] now [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
}
if {[llength $changed] || [llength [$block getInsts]] != [dict size $start_cells]} {
    puts [join [lrange $changed 0 19] \n]
    error "B0 ECO: cells added, moved or resized: [llength $changed] ([dict size $start_cells] cells before, [llength [$block getInsts]] after)"
}
set channel [open $out/eco_cells.txt w]
foreach inst [$block getInsts] {
    puts $channel [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
close $channel

write_def $out/eco_open.def
