# Global placement, scan chains and spare groups

source flow/setup.tcl
source flow/stitch.tcl
source flow/spares.tcl
load_stage pdn
read_constraints
apply_dont_use

# Global placement
# Wirelength-driven, at a target density a little above the average utilization of the logic
# regions. At 0.60 the placer packed cells into clumps and left the rest empty: after repair and
# the tree, 560 of the 40 um bins of run 11 were over 75% full, where global routing overflowed,
# while 568 were empty. At 0.50 (run 12) 190 bins were over 75% full, and global routing still
# overflowed over the whole west strip and north band, whose wires need every track that the
# region has. At 0.45, four points above the logic regions' average of 41%, the cells spread over
# nearly all of the placeable area. Timing-driven placement ran its first buffering pass for over seven
# minutes at this size without finishing, so timing is left to the repair after placement. With
# the stock density penalty the placer diverged near an overflow of 0.2, and a slower rise
# converged.
# Synthesis buffers
# ABC buffers the fanout of its logic without knowing where the loads will lie: the synthesized
# netlist of commit 0f22f64 held 7,666 buf_1 cells, and after global placement 1,683 of their nets
# spanned 400 um or more, 1.5 m of the 2.7 m of half-perimeter in such nets. They are removed
# before placement, and repair after placement buffers each net along its placed loads. Buffers
# on a port's net stay, since removing them joins the tied-off outputs into one net, and so do
# those on the B0 hook nets: remove_buffers ignores a net's dont_touch, and the buffer that
# drives irq_hook_spare from a tie cell is all that keeps that net.
proc remove_synthesis_buffers {} {
    set block [ord::get_db_block]
    set hooks {u_regs.status_hook_s2_uncorrectable u_regs.irq_hook_spare}
    foreach hook $hooks {
        if {[$block findNet $hook] eq "NULL"} {
            error "hook net $hook not found"
        }
    }
    set names {}
    foreach inst [$block getInsts] {
        if {![string match sky130_fd_sc_hd__buf_* [[$inst getMaster] getName]]} {
            continue
        }
        set keep 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            if {[llength [$net getBTerms]] || [$net getName] in $hooks} {
                set keep 1
            }
        }
        if {!$keep} {
            lappend names [$inst getName]
        }
    }
    # remove_buffers with no instance removes every buffer, so an empty list is an error.
    if {![llength $names]} {
        error "no synthesis buffers found"
    }
    remove_buffers {*}$names
    foreach hook $hooks {
        if {[$block findNet $hook] eq "NULL"} {
            error "hook net $hook lost with the synthesis buffers"
        }
    }
    puts "Synthesis buffers: [llength $names] removed"
}
remove_synthesis_buffers

# Tie cells at their loads
# Synthesis gives each constant one tie cell. In the scan netlist of commit a7f59a1 one tie-high
# net reached the write masks of all ten SRAMs, the reset synchronizers and two registers, 1,526 x
# 2,094 um, and one tie-low net the buffers of twenty constant outputs on three sides; in run 22's
# global route those two crossed macros or the keep-out in 348 tiles. Every load instance gets a
# tie cell of its own beside it. The spare groups' ties serve only their own group and stay.
proc split_tie_nets {} {
    global spare_pattern
    set block [ord::get_db_block]
    set tie_master [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1]
    set added 0
    set split 0
    foreach inst [$block getInsts] {
        if {[$inst getMaster] ne $tie_master || [string match $spare_pattern [$inst getName]]} {
            continue
        }
        foreach pin {HI LO} {
            set net [[$inst findITerm $pin] getNet]
            if {$net eq "NULL"} {
                continue
            }
            # Load instances in a fixed order; the first keeps the original tie cell.
            set loads [dict create]
            foreach iterm [$net getITerms] {
                set load [$iterm getInst]
                if {$load ne $inst} {
                    dict lappend loads [$load getName] $iterm
                }
            }
            if {[llength [$net getBTerms]] || [dict size $loads] < 2} {
                continue
            }
            incr split
            foreach name [lrange [lsort [dict keys $loads]] 1 end] {
                set iterms [dict get $loads $name]
                set tie_name "tie_${added}"
                set tie [odb::dbInst_create $block $tie_master $tie_name]
                set tie_net [odb::dbNet_create $block "${tie_name}_$pin"]
                [$tie findITerm $pin] connect $tie_net
                lassign [[lindex $iterms 0] getAvgXY] found x y
                if {!$found} {
                    lassign [[$block findInst $name] getLocation] x y
                }
                $tie setLocation $x $y
                $tie setPlacementStatus PLACED
                foreach iterm $iterms {
                    $iterm disconnect
                    $iterm connect $tie_net
                }
                incr added
            }
        }
    }
    if {!$split} {
        error "no shared tie net found"
    }
    puts "Tie cells: $split nets split, $added tie cells added"
}
split_tie_nets

# Cells at the SRAM pins
# Every cell on a net to one SRAM signal pin is held just outside that pin through global
# placement. Left free, the placer put about a third of the capture registers and write-data
# muxes in the channel on the far side of their macro (run 14), and two thirds of the overflow in
# global routing came from those nets crossing the macros.
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set edge_gap [expr {round(4.0 * $microns)}]
set anchored {}
set unheld 0
set row_boxes [lmap row [$block getRows] {set box [$row getBBox]; list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
proc on_row {x y} {
    global row_boxes
    foreach box $row_boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            return 1
        }
    }
    return 0
}
foreach sram [$block getInsts] {
    if {![[$sram getMaster] isBlock]} {
        continue
    }
    set box [$sram getBBox]
    foreach iterm [$sram getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set cells {}
        set macro_pins 0
        foreach other [$net getITerms] {
            if {[[[$other getInst] getMaster] isBlock]} {
                incr macro_pins
            } else {
                lappend cells [$other getInst]
            }
        }
        if {$macro_pins != 1 || [llength $cells] > 4} {
            continue
        }
        # A pin on a side edge is held at that side's nearer end, in the row channel beyond the
        # corner. At the pin's own height the cells of port 0's address sat mid-way up each column
        # channel, and the broadcasts to them (line_row, wb1_row, wb3_row) ran straight across the
        # macros between them: 792 macro tiles in run 22's global route.
        lassign [$iterm getAvgXY] found x y
        if {$y - [$box yMin] < $edge_gap} {
            set y [expr {[$box yMin] - $edge_gap}]
        } elseif {[$box yMax] - $y < $edge_gap} {
            set y [expr {[$box yMax] + $edge_gap}]
        } else {
            if {$x - [$box xMin] < $edge_gap} {
                set x [expr {[$box xMin] - $edge_gap}]
            } else {
                set x [expr {[$box xMax] + $edge_gap}]
            }
            if {$y - [$box yMin] < [$box yMax] - $y} {
                set y [expr {[$box yMin] - $edge_gap}]
            } else {
                set y [expr {[$box yMax] + $edge_gap}]
            }
        }
        # A hold point outside every row (the list RAM's north channel) is no hold: the legalizer
        # would move all such cells into the rows at the channel's mouth, beside the macro's corner,
        # where their wires could not be routed. They are left to the placer.
        if {![on_row $x $y]} {
            incr unheld [llength $cells]
            continue
        }
        foreach cell $cells {
            if {[$cell isFixed]} {
                continue
            }
            $cell setLocation [expr {$x - [[$cell getMaster] getWidth] / 2}] $y
            $cell setPlacementStatus FIRM
            lappend anchored $cell
        }
    }
}
puts "SRAM pin cells: [llength $anchored] held beside their pins, $unheld left free (no row at the pin)"
if {$unheld == 0 || $unheld > 200} {
    error "expected the list RAM's north-edge pin cells, about 80, left free; got $unheld"
}

# Registers at the stack's crossings
# The placer weighs wire length and not the macros, so in run 33 it put the registers between two
# channels over the middle of the stack, and the repeaters that repair added on their nets stood
# in line across the macros, where global routing has no track. Each such register is held
# where its wires leave a channel. The readout registers stand at the mouths of the two column
# channels (even bits west, odd bits east), the read data register at the top of the same
# channel, the write-back result and the port 0 rows at the stack's west end, and each macro's
# one-hot select at the middle of the edge whose pins it drives. The row corrector's write-back
# request and its counters of words in flight stand with the buffer's acceptance logic at the
# west end too: in run 34 the request sat in the upper channel's east half and the counters in
# the north-west, and the round trip through wb_ready missed setup by 4.3 ns at global route.
set ring {}
foreach sram [$block getInsts] {
    if {[[$sram getMaster] isBlock] && [regexp {g_macro\\?\[(\d+)\\?\]} [$sram getName] -> ring_index]} {
        dict set ring $ring_index [$sram getBBox]
    }
}
if {[dict size $ring] != 9} {
    error "found [dict size $ring] frame-buffer macros, not 9"
}
set west_channel_x [expr {([[dict get $ring 0] xMax] + [[dict get $ring 1] xMin]) / 2}]
set east_channel_x [expr {([[dict get $ring 1] xMax] + [[dict get $ring 2] xMin]) / 2}]
set south_y [expr {([[$block getCoreArea] yMin] + [[dict get $ring 0] yMin]) / 2}]
set lower_y [expr {([[dict get $ring 0] yMax] + [[dict get $ring 3] yMin]) / 2}]
set upper_y [expr {([[dict get $ring 3] yMax] + [[dict get $ring 6] yMin]) / 2}]
set top_edge_y [expr {[[dict get $ring 6] yMax] + $edge_gap}]
set above_y [expr {[[dict get $ring 6] yMax] + round(55.0 * $microns)}]
set west_x [expr {[[dict get $ring 0] xMin] - round(50.0 * $microns)}]

proc crossing_site {name} {
    global ring west_channel_x east_channel_x south_y lower_y upper_y top_edge_y above_y west_x
    if {[regexp {^u_frame_buffer\.readout_lower_data\\\[(\d+)\\\]} $name -> bit]} {
        return [list readout_lower [expr {$bit % 2 ? $east_channel_x : $west_channel_x}] $lower_y]
    }
    if {[regexp {^(u_frame_buffer\.readout_upper_data|rd_data)\\\[(\d+)\\\]} $name -> register bit]} {
        return [list [lindex [split $register .] end] [expr {$bit % 2 ? $east_channel_x : $west_channel_x}] $above_y]
    }
    if {[regexp {^u_bch_row_corrector\.wb_old_(data|flip)\\\[} $name -> register]} {
        return [list wb_old_$register $west_x $upper_y]
    }
    if {[regexp {^u_bch_row_corrector\.(wb_address|wb_flip|wb_valid|discard|outstanding)[\\$]} $name -> register]} {
        return [list $register $west_x $upper_y]
    }
    if {[regexp {^u_frame_buffer\.(decode_|decoded_)} $name]} {
        return [list writeback_decode $west_x $upper_y]
    }
    if {[regexp {^u_frame_buffer\.(line_row|wb1_row|wb3_row)\\\[} $name -> register]} {
        return [list $register $west_x $lower_y]
    }
    if {[regexp {^u_frame_buffer\.(readout3_select|wb3_select)\\\[(\d+)\\\]} $name -> register macro]} {
        set box [dict get $ring $macro]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        if {$register eq "readout3_select"} {
            return [list $register $x [expr {$macro < 6 ? $lower_y : $top_edge_y}]]
        }
        return [list $register $x [expr {$macro < 3 ? $south_y : $upper_y}]]
    }
    return {}
}

set crossing {}
foreach cell [$block getInsts] {
    if {[$cell isFixed]} {
        continue
    }
    set site [crossing_site [$cell getName]]
    if {$site eq {}} {
        continue
    }
    lassign $site register x y
    $cell setLocation [expr {$x - [[$cell getMaster] getWidth] / 2}] $y
    $cell setPlacementStatus FIRM
    lappend anchored $cell
    dict incr crossing $register
}
foreach register {readout_lower readout_upper_data rd_data wb_old_data wb_old_flip wb_address wb_flip wb_valid discard outstanding
        writeback_decode line_row wb1_row wb3_row readout3_select wb3_select} {
    if {![dict exists $crossing $register]} {
        error "no $register register found to hold at the stack's crossings"
    }
}
puts "Crossing registers held: $crossing"

# Routability-driven: global routing after the tree of run 16 was darkest over the stage-two update
# array and the stage-one syndromes in the south-west, so the placer widens cells where its own
# congestion estimate runs high.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
global_placement -density 0.45 -max_phi_coef 1.03 -routability_driven
foreach cell $anchored {
    $cell setPlacementStatus PLACED
}

# Spare groups go to their grid sites first, so that their scan flops are stitched where they
# end up. Stitched at the placer's location and then moved to the grid, the 460 spare flops' scan
# links averaged 890 um (commit 0f22f64).
place_spare_groups
stitch_scan_chains

# Legal placement
# The placer leaves some cells over the keep-out's edge, and the CI checks read this database.
detailed_placement

stage_done global
