# Timing of a routed database on its own extraction, and the nets that its routes lengthened
#
# The last route ahead of each finish is timed here: A0's last ECO round (and a detour repair's
# route) before filler and GDS, and B0's spliced database before its hand-off. The database is
# read with both corners' extraction (flow/extract.tcl), its timing summary goes to the log, and
# each net that is 100 um or longer and 1.5 times its length in a reference (or, for a net that
# the reference lacks, the half perimeter of its pins) is written with its driver's setup slack
# and whether a pin of it breaks a slew or capacitance limit. scripts/route_check.py reads the file
# and names the detours that break timing.
#
# FECRX_CHECK_DB       the database
# FECRX_CHECK_SPEF     its extraction, read as PREFIX_slow.spef and PREFIX_fast.spef
# FECRX_CHECK_REFERENCE lengths of the reference (write_lengths), the route stage's for A0, A0's
#                      final for B0
# FECRX_CHECK_OUT      output prefix: PREFIX_lengths.csv and PREFIX_check.txt
# With FECRX_CHECK_MODE=lengths the session writes PREFIX_lengths.csv of the database alone.

source flow/setup.tcl
source flow/reports.tcl
source flow/detours.tcl

set db $::env(FECRX_CHECK_DB)
set out $::env(FECRX_CHECK_OUT)
set mode [expr {[info exists ::env(FECRX_CHECK_MODE)] ? $::env(FECRX_CHECK_MODE) : "check"}]

if {$mode eq "lengths"} {
    read_db $db
    write_lengths ${out}_lengths.csv
    exit
}
if {$mode ne "check"} {
    error "FECRX_CHECK_MODE is lengths or check, not '$mode'"
}

read_timing
read_db $db
set_layers
set ::clock_tree_built 1
read_constraints
foreach corner {slow fast} {
    read_spef -corner $corner $::env(FECRX_CHECK_SPEF)_$corner.spef
}

# Timing summary of each corner: setup WNS and TNS, hold WNS (ns; the timer's values are seconds)
proc corner_figures {corner} {
    set scene [sta::find_scene $corner]
    if {$scene eq "NULL"} {
        error "no timing scene $corner"
    }
    set figures {}
    foreach value [list [sta::worst_slack_scene $scene max] [sta::total_negative_slack_scene_cmd $scene max] \
                       [sta::worst_slack_scene $scene min]] {
        if {![string is double -strict $value] || abs($value) > 1.0} {
            error "timing summary at $corner not read: '$value'"
        }
        lappend figures [format %.3f [expr {$value * 1e9}]]
    }
    return $figures
}
set figures [dict create]
foreach corner {slow fast} {
    dict set figures $corner [corner_figures $corner]
    report_timing_summary $corner
}

if {[file normalize $::env(FECRX_CHECK_REFERENCE)] eq [file normalize ${out}_lengths.csv]} {
    error "the reference lengths ($::env(FECRX_CHECK_REFERENCE)) would be overwritten by the database's own"
}
write_lengths ${out}_lengths.csv
set lengths [read_lengths ${out}_lengths.csv]
set reference [read_lengths $::env(FECRX_CHECK_REFERENCE)]
set candidates [detour_candidates $lengths $reference]
lassign [limit_violators] slew_over capacitance_over

set handle [open ${out}_check.txt w]
puts $handle "check [file tail $db] [file tail $::env(FECRX_CHECK_REFERENCE)]"
foreach corner {slow fast} {
    puts $handle "timing $corner [join [dict get $figures $corner] { }]"
}
puts $handle "limits [dict size $slew_over] [dict size $capacitance_over]"
foreach candidate $candidates {
    lassign $candidate net routed before hpwl
    puts $handle [format "net %s %.2f %s %.2f %s %d %d" [$net getName] $routed \
        [expr {$before eq "-" ? "-" : [format %.2f $before]}] $hpwl [driver_slack $net] \
        [net_in $net $slew_over] [net_in $net $capacitance_over]]
}
puts $handle "end [llength $candidates]"
close $handle
puts "Route check: [dict size $lengths] nets measured, [llength $candidates] lengthened 1.5 times or more, written to ${out}_check.txt"
