# Scan chain stitching by placement

# Clock port behind a register's clock pin, through buffers, inverters and clock gates
proc clock_source {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set input ""
        foreach pin {CLK A} {
            set input [$driver findITerm $pin]
            if {$input ne "NULL"} {
                break
            }
        }
        if {$input eq "NULL"} {
            return ""
        }
        set iterm $input
    }
    return ""
}

# Sixteen chains. The axi_clk registers form the last chain alone, so no chain changes clock and
# none needs a lockup latch. The core_clk registers are ordered along a serpentine of horizontal
# bands and cut into equal chains, so each chain stays in one neighbourhood. The band sets the
# length of a scan link: in the global placement of commit 0f22f64, 120 um bands gave 0.94 m of
# scan wire (a mean link of 37 um) and 30 um bands 0.46 m (18 um), the shortest of the heights
# from 12 to 120 um.
# Inside the frame-buffer stack each row channel has bands of its own, and the column channels
# are ordered along vertical bands. Bands across the whole die linked the west strip to the
# column channels and the east channel over the macros: in run 33, 104 links of 300 um or more,
# 92 mm of scan wire, most of it across the SRAMs.
# Falling-edge registers go first in their chain.
proc stitch_scan_chains {{chains 16} {band 30.0}} {
    set block [ord::get_db_block]
    set microns [$block getDbUnitsPerMicron]
    set core_flops {}
    set axi_flops {}

    # Stack outline and macro rows
    set macro_rows {}
    set stack_llx Inf
    set stack_ury -Inf
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match *g_macro* [$inst getName]]} {
            set box [$inst getBBox]
            lappend macro_rows [list [expr {[$box yMin] / double($microns)}] [expr {[$box yMax] / double($microns)}]]
            set stack_llx [expr {min($stack_llx, [$box xMin] / double($microns))}]
            set stack_ury [expr {max($stack_ury, [$box yMax] / double($microns))}]
        }
    }
    set macro_rows [lsort -unique -real -index 0 $macro_rows]
    set outer 40.0

    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match sky130_fd_sc_hd__sdf* $master]} {
            continue
        }
        set source [clock_source [$inst findITerm CLK]]
        lassign [$inst getLocation] x y
        set x [expr {$x / double($microns)}]
        set y [expr {$y / double($microns)}]
        set row [expr {int($y / $band)}]
        set key [expr {$row % 2 ? -$x : $x}]
        set region 0
        if {$x >= $stack_llx - $outer && $y <= $stack_ury + $outer} {
            set region 1
            foreach span $macro_rows {
                lassign $span bottom top
                if {$y > $bottom && $y < $top} {
                    set region 10
                    set row [expr {int($x / $band)}]
                    set key [expr {$row % 2 ? -$y : $y}]
                    break
                }
                if {$y >= $top} {
                    incr region
                }
            }
        }
        set falling [string match *sdfrtn* $master]
        if {$source eq "axi_clk"} {
            lappend axi_flops [list $falling $row $key $inst]
        } elseif {$source eq "core_clk"} {
            lappend core_flops [list $falling $row $key $inst $region]
        } else {
            error "scan flop [$inst getName] has no clock port behind it"
        }
    }
    set ordered [lsort -real -index 2 $core_flops]
    set ordered [lsort -integer -index 1 $ordered]
    set ordered [lsort -integer -index 4 $ordered]
    set core_order [lmap entry $ordered {lindex $entry 3}]
    set per_chain [expr {int(ceil([llength $core_order] / double($chains - 1)))}]
    set assignments {}
    for {set chain 0} {$chain < $chains - 1} {incr chain} {
        set members [lrange $core_order [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
        lappend assignments $chain $members
    }
    set axi_ordered [lsort -real -index 2 [lsort -integer -index 1 $axi_flops]]
    lappend assignments [expr {$chains - 1}] [lmap entry $axi_ordered {lindex $entry 3}]

    set lengths {}
    foreach {chain members} $assignments {
        set falling {}
        set rising {}
        foreach inst $members {
            if {[string match *sdfrtn* [[$inst getMaster] getName]]} {
                lappend falling $inst
            } else {
                lappend rising $inst
            }
        }
        set members [concat $falling $rising]
        set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
        foreach inst $members {
            set scan_input [$inst findITerm SCD]
            if {[$scan_input getNet] ne "NULL"} {
                $scan_input disconnect
            }
            $scan_input connect $previous
            set output [$inst findITerm Q]
            set previous [$output getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
                $output connect $previous
            }
        }
        set port [$block findBTerm "scan_out\[$chain\]"]
        set old [$port getNet]
        $port disconnect
        $port connect $previous
        # The port's old driver, a tie or the port buffer that synthesis put after it, now drives
        # nothing. Remove it, since a netlist written later would otherwise give the port's name to
        # two drivers.
        if {$old ne "NULL" && ![llength [$old getBTerms]]} {
            set drivers {}
            set loads 0
            foreach iterm [$old getITerms] {
                if {[$iterm isOutputSignal]} {
                    lappend drivers [$iterm getInst]
                } else {
                    incr loads
                }
            }
            if {$loads == 0} {
                foreach driver $drivers {
                    if {[string match {sky130_fd_sc_hd__buf_*} [[$driver getMaster] getName]]} {
                        odb::dbInst_destroy $driver
                    } elseif {[[$driver getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} {
                        foreach iterm [$old getITerms] {
                            $iterm disconnect
                        }
                    }
                }
                if {![llength [$old getITerms]]} {
                    odb::dbNet_destroy $old
                }
            }
        }
        lappend lengths [llength $members]
    }
    puts "Scan chains: lengths $lengths"
    odb::dbStringProperty_create $block fecrx_scan_chain_lengths $lengths
}
