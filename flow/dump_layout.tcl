# Layout facts of a placed database as JSON, for scripts/check_floorplan.py

source flow/setup.tcl
source flow/spares.tcl
read_db $::env(FECRX_DB)

set block [ord::get_db_block]
set microns [expr {double([$block getDbUnitsPerMicron])}]

proc um {value} {
    global microns
    return [format %.3f [expr {$value / $microns}]]
}
proc box {rect} {
    return "\[[um [$rect xMin]], [um [$rect yMin]], [um [$rect xMax]], [um [$rect yMax]]\]"
}
proc quoted {text} {
    return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}
proc property {name} {
    set found [odb::dbStringProperty_find [ord::get_db_block] $name]
    if {$found eq "NULL"} {
        set found [odb::dbDoubleProperty_find [ord::get_db_block] $name]
    }
    return [expr {$found eq "NULL" ? "null" : [quoted [$found getValue]]}]
}

set out [open $::env(FECRX_JSON) w]
puts $out "\{"
puts $out "\"die\": [box [$block getDieArea]],"
puts $out "\"core\": [box [$block getCoreArea]],"
set min_layer [$block getMinRoutingLayer]
set max_layer [$block getMaxRoutingLayer]
set tech [[ord::get_db] getTech]
set layer_names {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        lappend layer_names [$layer getName]
    }
}
puts $out "\"routing_layers\": \[[quoted [lindex $layer_names [expr {$min_layer - 1}]]], [quoted [lindex $layer_names [expr {$max_layer - 1}]]]\],"
puts $out "\"properties\": \{"
set entries {}
foreach name {fecrx_keepout fecrx_channels fecrx_region_west fecrx_region_north fecrx_region_east fecrx_region_stack
              fecrx_floorplan_cell_area fecrx_floorplan_placeable_area fecrx_scan_chain_lengths} {
    lappend entries "  [quoted $name]: [property $name]"
}
puts $out "[join $entries ,\n]\n\},"

set entries {}
foreach row [$block getRows] {
    lappend entries [box [$row getBBox]]
}
puts $out "\"rows\": \[[join $entries ,]\],"

set macros {}
set cells {}
set physical 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros "\{\"name\": [quoted [$inst getName]], \"master\": [quoted [$master getName]], \"box\": [box [$inst getBBox]], \"orient\": [quoted [$inst getOrient]], \"status\": [quoted [$inst getPlacementStatus]]\}"
    } elseif {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP} || [$master isFiller]
              || [string match sky130_fd_sc_hd__decap_* [$master getName]] || [string match sky130_fd_sc_hd__fill* [$master getName]]} {
        incr physical
        lappend cells "\[[quoted [$inst getName]], [box [$inst getBBox]], 0\]"
    } else {
        lappend cells "\[[quoted [$inst getName]], [box [$inst getBBox]], 1\]"
    }
}
puts $out "\"macros\": \[\n  [join $macros ",\n  "]\n\],"
puts $out "\"cells\": \[\n  [join $cells ",\n  "]\n\],"

set entries {}
dict for {group members} [spare_groups] {
    set boxes [lmap inst $members {box [$inst getBBox]}]
    lappend entries "\{\"name\": [quoted $group], \"masters\": \[[join [lmap inst $members {quoted [[$inst getMaster] getName]}] ,]\], \"boxes\": \[[join $boxes ,]\]\}"
}
puts $out "\"spare_groups\": \[\n  [join $entries ",\n  "]\n\],"

set entries {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            lappend entries "\[[quoted [$bterm getName]], [quoted [[$shape getTechLayer] getName]], [box $shape]\]"
        }
    }
}
puts $out "\"pins\": \[\n  [join $entries ",\n  "]\n\],"

set entries {}
foreach blockage [$block getBlockages] {
    lappend entries "\{\"box\": [box [$blockage getBBox]], \"soft\": [expr {[$blockage isSoft] ? "true" : "false"}]\}"
}
puts $out "\"placement_blockages\": \[[join $entries ,]\],"
set entries {}
foreach obstruction [$block getObstructions] {
    set shape [$obstruction getBBox]
    lappend entries "\[[quoted [[$shape getTechLayer] getName]], [box $shape]\]"
}
puts $out "\"obstructions\": \[[join $entries ,]\],"

# Supply wiring, as boxes by layer; a via by its two layers. Signal nets are not routed yet, and the
# router is held out of the keep-out by its obstructions.
set entries {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} {
                if {[$shape getTechVia] eq "NULL"} {
                    set layer [[[$shape getBlockVia] getBottomLayer] getName]/[[[$shape getBlockVia] getTopLayer] getName]
                } else {
                    set layer [[[$shape getTechVia] getBottomLayer] getName]/[[[$shape getTechVia] getTopLayer] getName]
                }
            } else {
                set layer [[$shape getTechLayer] getName]
            }
            lappend entries "\[[quoted [$net getName]], [quoted $layer], [box $shape]\]"
        }
    }
}
puts $out "\"wires\": \[\n  [join $entries ",\n  "]\n\]"
puts $out "\}"
close $out
puts "Layout facts written to $::env(FECRX_JSON)"
