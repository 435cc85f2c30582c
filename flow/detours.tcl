# Detours: the routed length of a database's nets, the nets that a later route lengthened, and
# guides that hold a net's new route inside the box of its pins
# Used by flow/route_check.tcl and flow/detour_repair.tcl.

# Routed length of every net (um), as the global router's report reads it off the detailed route;
# a net without wires is left out (its warning, GRT-0239, is not repeated for each such net).
proc write_lengths {file} {
    suppress_message GRT 239
    suppress_message GRT 240
    report_wire_length -net * -detailed_route -file $file
    unsuppress_message GRT 239
    unsuppress_message GRT 240
}

# Net name to routed length from a file of write_lengths; a line that does not parse fails.
proc read_lengths {file} {
    set lengths [dict create]
    set handle [open $file]
    gets $handle header
    if {![string match "tool net total_wl*" $header]} {
        error "$file: no lengths file (first line '$header')"
    }
    while {[gets $handle line] >= 0} {
        if {![regexp {^drt: (\S+) ([0-9.eE+-]+) (\d+)\s*$} $line -> net length pins]} {
            error "$file: line not read: '$line'"
        }
        dict set lengths $net $length
    }
    close $handle
    if {![dict size $lengths]} {
        error "$file: no nets"
    }
    return $lengths
}

# Half perimeter of a net's pins (um)
proc pin_half_perimeter {net} {
    set box [$net getTermBBox]
    set microns [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    return [expr {([$box dx] + [$box dy]) / $microns}]
}

# Signal nets of the current design at least 100 um long and 1.5 times their reference: their
# length in the reference lengths, or for a net that the reference lacks (or holds unrouted), the
# half perimeter of its pins. The rule that names a detour (scripts/route_check.py) is stricter;
# this bound only keeps the timing queries few. Returns a list of {net routed reference_or_- hpwl}.
proc detour_candidates {lengths reference} {
    set block [ord::get_db_block]
    set candidates {}
    dict for {name routed} $lengths {
        if {$routed < 100.0} {
            continue
        }
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set hpwl [pin_half_perimeter $net]
        set before -
        set base $hpwl
        if {[dict exists $reference $name] && [dict get $reference $name] > 0.0} {
            set before [dict get $reference $name]
            set base $before
        }
        if {$routed >= 1.5 * $base} {
            lappend candidates [list $net $routed $before $hpwl]
        }
    }
    return $candidates
}

# Pins over their slew or capacitance limit, at any corner, as the timer names them (the report
# is read, not logged)
proc limit_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set text [sta::redirect_string_end]
    set slew [dict create]
    set capacitance [dict create]
    set section ""
    foreach line [split $text \n] {
        if {[regexp {^max slew} $line]} {
            set section slew
        } elseif {[regexp {^max capacitance} $line]} {
            set section capacitance
        } elseif {$section ne "" && [regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin]} {
            dict set $section $pin 1
        }
    }
    return [list $slew $capacitance]
}

# Setup slack at the net's driver (ns), the worst over the corners, or - where no path runs
proc driver_slack {net} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        set pin [sta::find_pin [$driver getName]]
    } else {
        set bterm [$net get1stBTerm]
        if {$bterm eq "NULL"} {
            return -
        }
        set pin [sta::find_pin [$bterm getName]]
    }
    if {$pin eq "NULL"} {
        error "driver of [$net getName] not found by the timer"
    }
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
        return -
    }
    return [format %.3f $slack]
}

# Whether any pin of the net is in a set of pin names
proc net_in {net pins} {
    foreach iterm [$net getITerms] {
        set pin [sta::find_pin [$iterm getName]]
        if {$pin ne "NULL" && [dict exists $pins [get_full_name $pin]]} {
            return 1
        }
    }
    foreach bterm [$net getBTerms] {
        if {[dict exists $pins [$bterm getName]]} {
            return 1
        }
    }
    return 0
}

# Guides on li1 to met4 over the box of the net's pins, widened by one gcell each way and set on
# the gcell grid, so that the detailed router takes the net inside that box. Each layer's guide
# carries the via to the layer above, and met4's is planar, as the global router writes them.
proc direct_guides {net} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set grid [$block getGCellGrid]
    set xs [$grid getGridX]
    set ys [$grid getGridY]
    set die [$block getDieArea]
    set box [$net getTermBBox]
    set x0 [grid_below $xs [$box xMin] 1 [$die xMin]]
    set y0 [grid_below $ys [$box yMin] 1 [$die yMin]]
    set x1 [grid_above $xs [$box xMax] 1 [$die xMax]]
    set y1 [grid_above $ys [$box yMax] 1 [$die yMax]]
    $net clearGuides
    set rect [odb::new_Rect $x0 $y0 $x1 $y1]
    foreach {layer via} {li1 met1 met1 met2 met2 met3 met3 met4 met4 met4} {
        set guide [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] $rect 0]
        if {$layer eq "li1"} {
            $guide setIsConnectedToTerm 1
        }
    }
    return [list $x0 $y0 $x1 $y1]
}

# Grid line a given number of lines below (or above) a coordinate, bounded by the die
proc grid_below {lines value steps limit} {
    set index 0
    for {set i 0} {$i < [llength $lines]} {incr i} {
        if {[lindex $lines $i] <= $value} {
            set index $i
        }
    }
    return [expr {max($limit, [lindex $lines [expr {max(0, $index - $steps)}]])}]
}

proc grid_above {lines value steps limit} {
    set index [expr {[llength $lines] - 1}]
    for {set i [expr {[llength $lines] - 1}]} {$i >= 0} {incr i -1} {
        if {[lindex $lines $i] >= $value} {
            set index $i
        }
    }
    set next [expr {$index + $steps}]
    if {$next >= [llength $lines]} {
        return $limit
    }
    return [expr {min($limit, [lindex $lines $next])}]
}
