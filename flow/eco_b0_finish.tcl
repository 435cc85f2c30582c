# B0 stepping: the spliced design (A0's wiring with the ECO's nets routed, scripts/b0_hold_nets.py
# splice) checked and written out: database, netlist and GDS.

source flow/setup.tcl
source flow/export.tcl

set out build/b0/flow
file mkdir $out/views
read_physical
read_def $out/eco_spliced.def
set_layers
set block [ord::get_db_block]

# Every cell as the ECO session left it: same name, master, place and orientation, none added.
set expected [dict create]
set channel [open $out/eco_cells.txt]
while {[gets $channel line] >= 0} {
    dict set expected [lindex $line 0] [lrange $line 1 end]
}
close $channel
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $expected $name]} {
        lappend changed "$name added"
    } elseif {[dict get $expected $name] ne $now} {
        lappend changed "$name [dict get $expected $name] now $now"
    }
}
if {[llength $changed] || [llength [$block getInsts]] != [dict size $expected]} {
    puts [join [lrange $changed 0 19] \n]
    error "B0 finish: cells added, moved or resized: [llength $changed] ([dict size $expected] cells before, [llength [$block getInsts]] after)"
}

check_antennas -report_file $out/eco_antennas.rpt
if {![design_is_routed]} {
    error "B0 finish: design has unrouted nets"
}

# A0's keep-out box, as the ECO session read it, for the abstract
set channel [open $out/keepout.txt]
odb::dbStringProperty_create $block fecrx_keepout [string trim [read $channel]]
close $channel

write_db $out/final.odb
write_netlist $out/views/fecrx.v
write_gds $out
