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
    global build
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
    # The SRAM stack's channels hold only the macros' capture and write-back registers, so they
    # count as no placeable point. Grids go over the west strip, the north band west of the list
    # RAM and the east strip; the list RAM's channels are covered one site at a time.
    set stack [[odb::dbStringProperty_find $block fecrx_region_stack] getValue]
    set west [[odb::dbStringProperty_find $block fecrx_region_west] getValue]
    set north [[odb::dbStringProperty_find $block fecrx_region_north] getValue]
    set east [[odb::dbStringProperty_find $block fecrx_region_east] getValue]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "sky130_sram_1kbyte_1rw1r_32x256_8"} {
            lset north 2 [expr {[[$inst getBBox] xMin] / double($microns)}]
        }
    }
    set sites [exec python3 scripts/spare_grid.py --groups [dict size $groups] --radius $reach \
        --exclude $stack --region $west --region $north --region $east << [join $rows \n] 2>@ stderr]

    set row_boxes {}
    foreach row [$block getRows] {
        lappend row_boxes [list [$row getBBox] [$row getOrient]]
    }
    foreach {prefix members} $groups {x y} $sites {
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
