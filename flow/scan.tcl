# Scan replacement of the synthesized netlist

source flow/setup.tcl
read_physical
read_timing
read_verilog $build/synth.v
link_design fecrx

# Flop to scan flop
# Every mapped flop gets the scan twin of its drive strength, with the same pin names plus SCD and
# SCE. SCE joins scan_en now; SCD stays open until the chains are stitched after global placement.
# A flop whose D is a tie cell or a reset port is a synchronizer's first stage and stays out of the
# chains, so that no chain ends on one.
set scan_twins {
    sky130_fd_sc_hd__dfxtp sky130_fd_sc_hd__sdfxtp
    sky130_fd_sc_hd__dfrtp sky130_fd_sc_hd__sdfrtp
    sky130_fd_sc_hd__dfstp sky130_fd_sc_hd__sdfstp
    sky130_fd_sc_hd__dfrtn sky130_fd_sc_hd__sdfrtn
}

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]

proc find_master {name} {
    foreach lib [[ord::get_db] getLibs] {
        set master [$lib findMaster $name]
        if {$master ne "NULL"} {
            return $master
        }
    }
    return NULL
}

proc synchronizer_input {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach bterm [$net getBTerms] {
        if {[string match *rst_n [$bterm getName]]} {
            return 1
        }
    }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [[$other getInst] getMaster] eq [find_master sky130_fd_sc_hd__conb_1]} {
            return 1
        }
    }
    return 0
}

set replaced 0
set kept {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(sky130_fd_sc_hd__d[a-z]+)_(\d+)$} $master_name -> family size]} {
        continue
    }
    if {![dict exists $scan_twins $family]} {
        continue
    }
    if {[synchronizer_input [$inst findITerm D]]} {
        lappend kept [$inst getName]
        continue
    }
    set twin [find_master [dict get $scan_twins $family]_$size]
    if {$twin eq "NULL"} {
        set twin [find_master [dict get $scan_twins $family]_1]
    }

    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    $inst rename ${name}__unscanned
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $connections {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SCE] connect $scan_enable
    odb::dbInst_destroy $inst
    incr replaced
}
puts "Scan replacement: $replaced flops replaced, [llength $kept] synchronizer first stages kept"
foreach name $kept {
    puts "  kept $name"
}

# Clock gates
# Synthesis ties the test enable of the clock gates it infers low. Joined to scan_en, like the
# gates in the RTL, they pass the clock while the chains shift.
set gates 0
foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} {
        continue
    }
    set test_enable [$inst findITerm SCE]
    if {[$test_enable getNet] eq $scan_enable} {
        continue
    }
    if {[$test_enable getNet] ne "NULL"} {
        $test_enable disconnect
    }
    $test_enable connect $scan_enable
    incr gates
}
puts "Scan: test enable of $gates inferred clock gates joined to scan_en"

write_verilog $build/scan.v
stage_done scan
