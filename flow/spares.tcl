# Spare groups on a grid

# Each fecrx_spare_group instance holds one tie cell, two scan flops and six gates. A group is
# found by its tie cell, whose name carries the group's path.
set spare_pattern {*spare*}

proc spare_groups {} {
    global spare_pattern
    set block [ord::get_db_block]
    set groups [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1" && [string match $spare_pattern $name]} {
            dict set groups [string range $name 0 [expr {[string last . $name] - 1}]] {}
        }
    }
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set prefix [string range $name 0 [expr {[string last . $name] - 1}]]
        if {[dict exists $groups $prefix]} {
            dict lappend groups $prefix $inst
        }
    }
    return $groups
}

# Sites come from scripts/spare_grid.py, which covers every row within the reach. A group's cells
# go side by side on the row at its site; detailed placement then legalizes them, and they are
# fixed from there on.
proc place_spare_groups {{reach 100.0}} {
    global build spare_pattern
    set block [ord::get_db_block]
    set microns [$block getDbUnitsPerMicron]
    set groups [spare_groups]
    if {![dict size $groups]} {
        error "no spare groups found"
    }

    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend rows [format "%.3f %.3f %.3f %.3f" \
            [expr {[$box xMin] / double($microns)}] [expr {[$box yMin] / double($microns)}] \
            [expr {[$box xMax] / double($microns)}] [expr {[$box yMax] / double($microns)}]]
    }
    # Grids go over the west strip, the north band west of the list RAM and the east strip. The
    # rows of the SRAM stack's channels, which hold the frame buffer's capture, write-back and
    # readout logic, get sites one at a time from scripts/spare_grid.py.
    set west [[odb::dbStringProperty_find $block fecrx_region_west] getValue]
    set north [[odb::dbStringProperty_find $block fecrx_region_north] getValue]
    set east [[odb::dbStringProperty_find $block fecrx_region_east] getValue]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "sky130_sram_1kbyte_1rw1r_32x256_8"} {
            lset north 2 [expr {[[$inst getBBox] xMin] / double($microns)}]
        }
    }
    set sites [exec python3 scripts/spare_grid.py --groups [dict size $groups] --radius $reach \
        --region $west --region $north --region $east << [join $rows \n] 2>@ stderr]

    # Sites for the axi_clk groups
    # They take the sites nearest the axi_clk registers. Given sites all over the die (run 29), they
    # left the axi_clk tree with nets of 2 mm and a clock slew of 816 ps, and its registers 5 ns
    # after core_clk's once routed.
    set axi_x 0.0
    set axi_y 0.0
    set axi_sinks 0
    foreach iterm [[$block findNet axi_clk] getITerms] {
        set inst [$iterm getInst]
        if {[string match $spare_pattern [$inst getName]]} {
            continue
        }
        lassign [$inst getLocation] x y
        set axi_x [expr {$axi_x + $x / double($microns)}]
        set axi_y [expr {$axi_y + $y / double($microns)}]
        incr axi_sinks
    }
    set axi_x [expr {$axi_x / $axi_sinks}]
    set axi_y [expr {$axi_y / $axi_sinks}]
    set site_list {}
    foreach {x y} $sites {
        lappend site_list [list [expr {hypot($x - $axi_x, $y - $axi_y)}] $x $y]
    }
    set site_list [lsort -real -index 0 $site_list]
    set axi_groups {}
    set other_groups {}
    foreach {prefix members} $groups {
        set clock_net ""
        foreach inst $members {
            set clock [$inst findITerm CLK]
            if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
                set clock_net [[$clock getNet] getName]
            }
        }
        if {$clock_net eq "axi_clk"} {
            lappend axi_groups $prefix $members
        } else {
            lappend other_groups $prefix $members
        }
    }
    set placements {}
    foreach {prefix members} [concat $axi_groups $other_groups] site $site_list {
        lappend placements $prefix $members [lindex $site 1] [lindex $site 2]
    }
    puts [format "Spare groups: %d on axi_clk, within %.0f um of its registers' centre at (%.0f, %.0f)" \
        [expr {[llength $axi_groups] / 2}] [lindex $site_list [expr {[llength $axi_groups] / 2 - 1}] 0] $axi_x $axi_y]

    set row_boxes {}
    foreach row [$block getRows] {
        lappend row_boxes [list [$row getBBox] [$row getOrient]]
    }
    foreach {prefix members x y} $placements {
        set x_dbu [expr {round($x * $microns)}]
        set y_dbu [expr {round($y * $microns)}]
        set width 0
        foreach inst $members {
            set width [expr {$width + [[$inst getMaster] getWidth]}]
        }
        foreach entry $row_boxes {
            lassign $entry box orient
            if {$x_dbu >= [$box xMin] && $x_dbu <= [$box xMax] && $y_dbu >= [$box yMin] && $y_dbu <= [$box yMax]} {
                break
            }
        }
        set cursor [expr {max([$box xMin], min($x_dbu - $width / 2, [$box xMax] - $width))}]
        foreach inst $members {
            $inst setOrient $orient
            $inst setLocation $cursor [$box yMin]
            $inst setPlacementStatus PLACED
            set cursor [expr {$cursor + [[$inst getMaster] getWidth]}]
        }
    }
    puts "Spare groups: [dict size $groups] placed"
}
