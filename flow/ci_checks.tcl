# CI checks on the globally placed database: constraints, macros, supplies

source flow/setup.tcl
read_timing
read_db $::env(FECRX_DB)
set block [ord::get_db_block]
set failures {}

# Constraints in every mode
# Each SDC is read in a session of its own by OpenSTA, whose warnings name any object that matches
# nothing. Here each mode's SDC must leave no endpoint unconstrained.
write_verilog -remove_cells {sky130_fd_sc_hd__tapvpwrvgnd_1} $build/ci_netlist.v
set modes {gfec constraints/fecrx.sdc shift constraints/fecrx_shift.sdc}
if {[info exists ::env(FECRX_CI_MODES)]} {
    set modes $::env(FECRX_CI_MODES)
}
foreach {mode sdc} $modes {
    set script [open $build/ci_sta_$mode.tcl w]
    puts $script "read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib"
    foreach sram $srams {
        puts $script "read_liberty $build/views/${sram}_slow.lib"
    }
    puts $script "read_verilog $build/ci_netlist.v"
    puts $script "link_design fecrx"
    puts $script "read_sdc $sdc"
    puts $script "check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks"
    puts $script "exit"
    close $script
    set log [exec sta -no_init -exit $build/ci_sta_$mode.tcl 2>@1]
    set handle [open $build/ci_sta_$mode.log w]
    puts $handle $log
    close $handle

    # An endpoint that only a set_max_delay bounds, such as a reset synchronizer's first stage
    # fed from its port, has no clocked check and is listed as unconstrained. It counts as
    # constrained when a path to it is timed against that bound.
    set listed {}
    set in_list 0
    foreach line [split $log \n] {
        if {[regexp {There (is|are) \d+ unconstrained endpoints?} $line]} {
            set in_list 1
            continue
        }
        if {$in_list && [regexp {^\s+(\S+)$} $line -> pin]} {
            lappend listed $pin
            continue
        }
        set in_list 0
        if {[regexp {(STA-\d+|Warning \d+:).*not found|Warning: There (is|are) \d+|no clock|loop} $line]} {
            lappend failures "$mode: $line"
        }
    }
    if {[llength $listed]} {
        set script [open $build/ci_sta_${mode}_bounds.tcl w]
        puts $script "read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib"
        foreach sram $srams {
            puts $script "read_liberty $build/views/${sram}_slow.lib"
        }
        puts $script "read_verilog $build/ci_netlist.v"
        puts $script "link_design fecrx"
        puts $script "read_sdc $sdc"
        puts $script "foreach pin {$listed} {"
        puts $script "    if {!\[llength \[find_timing_paths -to \[get_pins \$pin\] -path_delay max\]\]} {"
        puts $script "        puts \"UNBOUNDED \$pin\""
        puts $script "    }"
        puts $script "}"
        puts $script "exit"
        close $script
        foreach line [split [exec sta -no_init -exit $build/ci_sta_${mode}_bounds.tcl 2>@1] \n] {
            if {[regexp {^UNBOUNDED (\S+)} $line -> pin]} {
                lappend failures "$mode: unconstrained endpoint $pin"
            }
        }
    }
}

# Macros
# Every macro lies inside the core on the manufacturing grid, is fixed in place and overlaps no
# other macro.
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro [$inst getName] is outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        lappend failures "macro [$inst getName] is off the manufacturing grid"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro [$inst getName] is [$inst getPlacementStatus]"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macros [$inst getName] and [$other getName] overlap"
        }
    }
    lappend macros $inst
}

# Supplies
# Every supply pin is on VPWR or VGND, and both grids are connected. Cells are not legal after
# global placement, so the grid check leaves their pins to the loop here.
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ne [expr {$type eq "POWER" ? "VPWR" : "VGND"}]} {
            lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on its supply"
        }
    }
}
foreach net {VPWR VGND} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        lappend failures "grid $net: $message"
    }
}

foreach failure $failures {
    puts "FAIL $failure"
}
if {[llength $failures]} {
    error "[llength $failures] CI check failures"
}
puts "CI checks passed: constraints in [dict keys $modes], [llength $macros] macros, supplies"
