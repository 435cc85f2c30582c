# Detailed route of a timing ECO round, in a session of its own
# flow/eco.tcl repairs, legalizes and routes the changed nets globally, and writes
# FECRX_ECO_STAGE_repaired.odb; this script routes it in detail, repairs antennas on a clean route
# and writes the round's database (eco.odb, eco2.odb or eco3.odb; eco4.odb after a detour repair,
# flow/detour_repair.tcl).
#
# The router can stop on a pin of a net that the repair never touched (DRT-1231). The nets on that
# pin's cell then lose their wires, the repaired database is written again, and the session ends
# with code 3, so that make starts a fresh session on it. A second detailed_route in the same
# session kept the stopped attempt's state: in run 50's first ECO round the violations of the
# stopped attempts were counted again at each restart (2,753, then 9,954, then 21,243 after the
# first pass), and the route stood at 13,277 after eight passes.

source flow/setup.tcl
source flow/reports.tcl
set to $::env(FECRX_ECO_STAGE)
load_stage ${to}_repaired
set ::clock_tree_built 1
read_constraints
free_test_inputs
apply_dont_use
set block [ord::get_db_block]

# Every net to route has its guides from the repair session's global route.
set to_route 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    if {![llength [$net getGuides]]} {
        error "ECO route: [$net getName] has neither wires nor guides"
    }
    incr to_route
}
puts "ECO route: $to_route nets without wires, each with its guides"

# Pins met by DRT-1231 in earlier sessions of this round
set access_file $build/${to}_access.txt
set seen {}
if {[file exists $access_file]} {
    set handle [open $access_file]
    set seen [split [string trim [read $handle]] \n]
    close $handle
}

# The router also works every violation that the route stage left, so its passes are capped: at
# five in the first two rounds and in a detour repair's route (eco4), at ten in the third, or at
# FECRX_ROUTE_ITERATIONS. In run 55's
# first round the late passes worked the clusters round the list RAM on about two threads: passes
# 9 and 10 took 16 and 17 minutes and removed 47 and 78 of about 1,150 violations. In run 56's
# third round passes 6 to 10 took 43 of the route's 75 minutes and took the count from 855 to 829.
# The new nets are routed in the first passes, and each later round works the leftover violations
# again, so the first two rounds stop at five. Access vias stand inside their pins' li1, as in the
# route stage.
set route_iterations [expr {[info exists ::env(FECRX_ROUTE_ITERATIONS)] ? $::env(FECRX_ROUTE_ITERATIONS)
                            : ($to eq "eco3" ? 10 : 5)}]
set route_arguments [list -output_drc $build/${to}_drc.rpt -verbose 1 -droute_end_iter $route_iterations \
    -via_in_pin_bottom_layer li1 -via_in_pin_top_layer li1]

proc route_or_restart {arguments} {
    global access_file seen build to
    set block [ord::get_db_block]
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$arguments} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
        return
    }
    if {![string match *DRT-1231* $message]} {
        error $message
    }
    # The error names only its code, so the pin is read from the router's output.
    set fresh 0
    foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output] {
        if {$pin in $seen} {
            continue
        }
        lappend seen $pin
        incr fresh
        set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {\\ {}} $name]]
        }
        if {$inst eq "NULL"} {
            error "DRT-1231 on $name, whose cell is not in the database"
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                puts "ECO route: [$net getName] routed again for $name"
            }
        }
    }
    if {$fresh == 0} {
        error "DRT-1231 without a new pin in the router's output"
    }
    set handle [open $access_file w]
    puts $handle [join $seen \n]
    close $handle
    # The stopped attempt wrote nothing to the database: it is the repaired one, less the wires
    # destroyed above.
    write_db $build/${to}_repaired.odb
    puts "ECO route: stopped on pin access ($fresh new pins, [llength $seen] in all); a fresh session routes again"
    exit 3
}

route_or_restart $route_arguments

# Antennas only on a clean route
# A trial on run 34's ECO database (not a flow run) repaired them on the route with its 713
# violations: one round took the antenna nets from 1,200 to 135, but its six passes of detailed
# routing ended with 1,795 violations. Each repair on a route with violations works them all again.
for {set round 0} {$round < 3} {incr round} {
    if {([file exists $build/${to}_drc.rpt] && [file size $build/${to}_drc.rpt] > 0) || ![check_antennas -report_file $build/${to}_antennas.rpt]} {
        break
    }
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 2 -ratio_margin 30
    route_or_restart $route_arguments
}

estimate_parasitics -global_routing
report_timing_summary slow
stage_done $to
