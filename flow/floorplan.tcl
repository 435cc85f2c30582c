# Floorplan of fecrx: outline, SRAM stack, list RAM, keep-out, pins, taps

source flow/setup.tcl
load_stage scan

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set microns [$block getDbUnitsPerMicron]

proc snap_up {value origin pitch} {
    return [expr {$origin + ceil(($value - $origin) / $pitch - 1e-9) * $pitch}]
}
proc snap_down {value origin pitch} {
    return [expr {$origin + floor(($value - $origin) / $pitch + 1e-9) * $pitch}]
}

proc masters_named {name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $name} {
            lappend found $inst
        }
    }
    return $found
}

# Standard-cell area of the scan netlist
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($microns * $microns)}]
    }
}

# Macros
set buffer_macros [masters_named sky130_sram_2kbyte_1rw1r_32x512_8]
if {[llength $buffer_macros] != 9} {
    error "expected 9 frame buffer macros, found [llength $buffer_macros]"
}
set buffer_master [[lindex $buffer_macros 0] getMaster]
set macro_width [expr {[$buffer_master getWidth] / double($microns)}]
set macro_height [expr {[$buffer_master getHeight] / double($microns)}]

set list_macros [masters_named sky130_sram_1kbyte_1rw1r_32x256_8]
if {[llength $list_macros] != 1} {
    error "expected 1 list RAM macro, found [llength $list_macros]"
}
set list_macro [lindex $list_macros 0]
set list_width [expr {[[$list_macro getMaster] getWidth] / double($microns)}]
set list_height [expr {[[$list_macro getMaster] getHeight] / double($microns)}]

# Channels
# Every SRAM edge carries pins, so every edge gets a channel, 40 um between a macro and logic or
# the core edge. The channels between the stack's rows carry each row's pin nets and the broadcasts to the write
# pins along the whole stack, and those between its columns the wires that go round a macro. At
# 60 um both filled, and global routing of run 16 sent wires across the macros, where it counted
# most of its overflow. The row channels are 100 um and the column channels 80 um; the list RAM
# keeps 60 um to the stack.
set channel_inner 60.0
set channel_rows 100.0
set channel_columns 80.0
set channel_outer 40.0
set capture_room 15.0
set stack_width [expr {3 * $macro_width + 2 * $channel_columns + 2 * $channel_outer}]
set stack_height [expr {3 * $macro_height + 2 * $channel_rows + 2 * $channel_outer}]

# Outline
# The outline is fixed at 3,240 x 2,160 um, 3:2, the die area that the specification sets. The
# utilization that it gives, the cell area over the core less the macros with their channels and
# the keep-out, is reported at the end of this script.
set die_width 3240.0
set die_height 2160.0
set keepout_share 0.08
set core_margin_x 5.52
set core_margin_y 5.44
puts [format "Floorplan: cell area %.0f um2, die %.0f x %.0f um" $cell_area $die_width $die_height]

initialize_floorplan -site unithd \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
source $platform/make_tracks.tcl
set_layers

set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($microns)}]
set core_lly [expr {[$core yMin] / double($microns)}]
set core_urx [expr {[$core xMax] / double($microns)}]
set core_ury [expr {[$core yMax] / double($microns)}]
set site_width 0.46

# West strip
# The syndrome units read every line word and hold most of the flops, so the west strip next to
# the line pins gets all the width beside the stack, which stands against the core's east edge.
# An east strip of a sixth of that width held only the client stream's port buffers, and was 7%
# full after placement (run 12); those buffers now sit in the stack's east channel, beside the
# client pins. The keep-out spans the north band's height at the east edge.
# place_macro may move each column by up to a met4 pitch, hence 3 um of allowance.
set west_strip_width [snap_down [expr {$core_urx - $stack_width - 3.0}] $core_llx $site_width]

# Frame buffer stack
# Macro k holds the ring addresses k mod 9. It sits in row k div 3 from the south and column
# k mod 3 from the west; the ring index is the first index in the instance's name. Rows alternate
# R0 and MX, so the read pins of rows 0 and 1 share the lower inner channel and the write pins of
# rows 1 and 2 share the upper one.
set stack_llx $west_strip_width
set stack_lly $core_lly
set column_x {}
set x [snap_up [expr {$stack_llx + $channel_outer}] $core_llx $site_width]
foreach column {0 1 2} {
    lappend column_x $x
    set x [snap_up [expr {$x + $macro_width + $channel_columns}] $core_llx $site_width]
}

# Macro heights
# The global router's tiles are 6.9 um high from the die's origin. An SRAM whose top edge lies
# 0.8 um above a tile edge routed, while 2.5 and 3.6 um overflowed at the macros' edges, so every
# macro is raised by the least amount that puts its top edge there.
set tile_height 6.9
set top_offset 0.8
proc aligned_bottom {bottom height} {
    global tile_height top_offset
    set top [expr {$bottom + $height}]
    set tile [expr {ceil(($top - $top_offset) / $tile_height - 1e-9)}]
    return [expr {round(($tile * $tile_height + $top_offset - $height) * 200.0) / 200.0}]
}

set row_y {}
set y [aligned_bottom [expr {$stack_lly + $channel_outer}] $macro_height]
foreach row {0 1 2} {
    lappend row_y $y
    set y [aligned_bottom [expr {$y + $macro_height + $channel_rows}] $macro_height]
}

# place_macro moves a macro by a fraction of a track to align its pins, so the height is set
# again afterwards.
proc place_aligned {inst orientation x y} {
    place_macro -macro_name [$inst getName] -orientation $orientation -location [list $x $y]
    set microns [[ord::get_db_block] getDbUnitsPerMicron]
    $inst setPlacementStatus PLACED
    $inst setLocation [[$inst getBBox] xMin] [expr {round($y * $microns)}]
    $inst setPlacementStatus FIRM
}

foreach inst $buffer_macros {
    if {![regexp {\[(\d+)\\?\]} [$inst getName] -> ring_index]} {
        error "no ring index in [$inst getName]"
    }
    set row [expr {$ring_index / 3}]
    set column [expr {$ring_index % 3}]
    set orientation [expr {$row % 2 ? "MX" : "R0"}]
    place_aligned $inst $orientation [lindex $column_x $column] [lindex $row_y $row]
}

# place_macro moves each macro by a fraction of a track to align its pins, so the stack's outline
# is taken from where the macros landed.
set stack_urx 0
set stack_ury 0
foreach inst $buffer_macros {
    set stack_urx [expr {max($stack_urx, [[$inst getBBox] xMax] / double($microns) + $channel_outer)}]
    set stack_ury [expr {max($stack_ury, [[$inst getBBox] yMax] / double($microns) + $channel_outer)}]
}

if {$stack_urx > $core_urx} {
    error [format "SRAM stack ends at x = %.2f um, beyond the core's east edge at %.2f um" $stack_urx $core_urx]
}

# Keep-out for the chip's process monitor
# North-east corner, up to the die edge. It gets no rows, pins, cells or wires below met5. Its
# bottom edge stands 80 um above the stack's top channel. Against that channel (run 22), the 40 um
# between the top row of macros and the keep-out was the only way from the stack's north-east
# corner, where the top row's captures, the egress and the client pins lie, to the rest of the
# block, and global routing sent wires over the keep-out in 5,151 tracks of overflow. Its width
# follows from its share of the outline.
set keepout_clearance 80.0
set keepout_lly [expr {$stack_ury + $keepout_clearance}]
set keepout_width [expr {5.0 * round($keepout_share * $die_width * $die_height / ($die_height - $keepout_lly) / 5.0)}]
set keepout_llx [expr {$die_width - $keepout_width}]
set keepout [list $keepout_llx $keepout_lly $die_width $die_height]

# List RAM
# North band, east of the die's centre, against the keep-out's channel and the core's north edge,
# mirrored so that its port 1 read pins face south. Set 60 um above the stack (run 19), it walled
# off the north band from the top of the stack: the readout sat above and west of it, and its
# wires to the frame buffer and the egress crossed the macro. Against the north edge it leaves a
# band of about 220 um above the stack for the readout, between the list RAM's read pins and the
# frame buffer's. Port 0 (writes and the GFEC readout's first read) faces the north channel.
# place_macro moves a macro up to one met4 pitch to align its pins, hence the extra micron.
set list_x [snap_down [expr {$keepout_llx - $channel_outer - $list_width - 1.0}] $core_llx $site_width]
set list_y [aligned_bottom [expr {$core_ury - $channel_outer - $list_height - $tile_height}] $list_height]
if {$list_y - $stack_ury < 4 * $channel_outer} {
    error "list RAM leaves less than [expr {4 * $channel_outer}] um above the stack"
}
if {$list_x + $list_width / 2 < $die_width / 2} {
    error "list RAM is west of the die's centre"
}
place_aligned $list_macro MX $list_x $list_y

# Rows
# Rows are cut around the macros by the tap step; here they end at the keep-out and the list RAM. A
# row whose top edge lies less than a micron below the keep-out is cut too, since its rail would
# reach into the keep-out's obstructions, and pdngen drops that part of the rail.
proc cut_rows {from_x from_y} {
    set block [ord::get_db_block]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= $from_y || [$box xMax] <= $from_x} {
            continue
        }
        set site [$row getSite]
        set site_dbu [$site getWidth]
        set sites [expr {($from_x - [$box xMin]) / $site_dbu}]
        set name [$row getName]
        set origin [$row getOrigin]
        set orient [$row getOrient]
        odb::dbRow_destroy $row
        if {$sites > 0} {
            odb::dbRow_create $block $name $site [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL $sites $site_dbu
        }
    }
}
cut_rows [expr {round($keepout_llx * $microns)}] [expr {round(($keepout_lly - 1.0) * $microns)}]

# List RAM channels
# The channels north and east of the list RAM end at the core's edge and at the keep-out, so a cell
# placed there reaches the rest of the block only along the channel. In run 25 the placer put the
# list RAM's port 0 capture registers, its port 1 address gates and their buffers there, and global
# routing sent their nets over the keep-out and the macro: 5,791 of the 7,746 tracks of overflow
# lay over the two. The rows stop short of the list RAM from its bottom edge up, so both channels
# carry only the macro's pin nets, and its registers stand at the channels' mouths.
set list_box [$list_macro getBBox]
set list_llx [expr {[$list_box xMin] / double($microns)}]
cut_rows [expr {[$list_box xMin] - round($microns)}] [expr {[$list_box yMin] - round($microns)}]

# The west channel, counted in the placeable area below, is a soft blockage: the rows run on to the
# macro so that the list RAM's west pins (port 0's address and controls) keep their cells near, but
# global placement leaves the channel to the wires that leave the north channel's 70 pin nets and
# the west pins; cells packed there leave the detailed router no room at the macro's corners.
create_blockage -soft -region [list [expr {$list_llx - $channel_outer}] [expr {[$list_box yMin] / double($microns) - $channel_outer}] \
    [expr {$list_llx - 1.0}] $core_ury]

create_blockage -region $keepout
foreach layer {met1 met2 met3 met4} {
    odb::dbObstruction_create $block [$tech findLayer $layer] \
        [expr {round($keepout_llx * $microns)}] [expr {round($keepout_lly * $microns)}] \
        [expr {round($die_width * $microns)}] [expr {round($die_height * $microns)}]
}

# Channel blockages
# Soft blockages keep global placement out of the inner channels, which otherwise fill with logic
# and overflow at their mouths. A strip along each macro edge stays open for the capture and
# write-back registers of that macro.
set bottom_edges [list $stack_lly]
set top_edges {}
foreach y $row_y {
    lappend top_edges $y
    lappend bottom_edges [expr {$y + $macro_height}]
}
foreach lower [lrange $bottom_edges 0 2] upper $top_edges {
    set from [expr {$lower + ($lower == $stack_lly ? 0 : $capture_room)}]
    set to [expr {$upper - $capture_room}]
    if {$to > $from} {
        create_blockage -soft -region [list [expr {$stack_llx + $channel_outer}] $from [expr {$stack_urx - $channel_outer}] $to]
    }
}
foreach left [lrange $column_x 0 1] right [lrange $column_x 1 2] {
    set from [expr {$left + $macro_width + $capture_room}]
    set to [expr {$right - $capture_room}]
    create_blockage -soft -region [list $from [lindex $row_y 0] $to [expr {[lindex $row_y 2] + $macro_height}]]
}

# Regions for the utilization reports
set regions [dict create \
    west [list $core_llx $core_lly $stack_llx $stack_ury] \
    east [list $stack_urx $core_lly $core_urx $keepout_lly] \
    north [list $core_llx $stack_ury $core_urx $core_ury] \
    stack [list $stack_llx $core_lly $stack_urx $stack_ury]]
dict for {name box} $regions {
    odb::dbStringProperty_create $block fecrx_region_$name $box
}
odb::dbStringProperty_create $block fecrx_keepout $keepout
odb::dbStringProperty_create $block fecrx_channels [list $channel_inner $channel_outer]

# Taps
# Rows stop a micron short of every macro. The macros sit off the site grid (place_macro's pin
# alignment in x, the tile alignment in y), and with rows up to their edges the detailed placer's
# padding check failed on the middle row of the stack.
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 -halo_width_x 1 -halo_width_y 1

# Pins
# Line stream and core clock west, client stream east just below the keep-out, next to the readout
# and the egress, AXI north west of the list RAM and its channel, scan south. Nothing on the
# keep-out's two die edges.
set west_pins [concat core_clk core_rst_n [lmap p [get_ports line_*] {get_name $p}]]
set east_pins [lmap p [get_ports client_*] {get_name $p}]
set north_pins [concat [lmap p [get_ports s_axi_*] {get_name $p}] irq axi_clk axi_rst_n]
set south_pins [lmap p [get_ports scan_*] {get_name $p}]
set_io_pin_constraint -pin_names $west_pins -region left:[expr {$core_lly + 20}]-[expr {$stack_ury - 20}]
set_io_pin_constraint -pin_names $east_pins -region right:[expr {$keepout_lly - 300}]-[expr {$keepout_lly - 20}]
set_io_pin_constraint -pin_names $north_pins -region top:[expr {$core_llx + 20}]-[expr {$list_llx - $channel_outer - 20}]
set_io_pin_constraint -pin_names $south_pins -region bottom:[expr {$stack_llx + 40}]-[expr {$stack_urx - 40}]
exclude_io_pin_region -region top:$keepout_llx-$die_width
exclude_io_pin_region -region right:$keepout_lly-$die_height
place_pins -hor_layers met3 -ver_layers met2 -min_distance 4 -corner_avoidance 20

# Supplies
add_global_connection -net VPWR -inst_pattern .* -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VGND -inst_pattern .* -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect

# Utilization at the floorplan
# Standard-cell area over the core less the macros with their channels and the keep-out: the
# stack's box, the list RAM's box widened by its channels, and the keep-out's part of the core.
set core_area [expr {($core_urx - $core_llx) * ($core_ury - $core_lly)}]
set stack_area [expr {($stack_urx - $stack_llx) * ($stack_ury - $core_lly)}]
set list_area [expr {($list_width + 2 * $channel_outer) * ($core_ury - [$list_box yMin] / double($microns) + $channel_outer)}]
set keepout_area [expr {($core_urx - $keepout_llx) * ($core_ury - $keepout_lly)}]
set placeable [expr {$core_area - $stack_area - $list_area - $keepout_area}]
odb::dbDoubleProperty_create $block fecrx_floorplan_cell_area $cell_area
odb::dbDoubleProperty_create $block fecrx_floorplan_placeable_area $placeable
puts [format "Floorplan: cell area %.0f um2, placeable %.0f um2, utilization %.1f%%" \
    $cell_area $placeable [expr {100.0 * $cell_area / $placeable}]]
puts [format "Floorplan: keep-out %.0f x %.0f um, %.2f%% of the outline" \
    $keepout_width [expr {$die_height - $keepout_lly}] \
    [expr {100.0 * $keepout_width * ($die_height - $keepout_lly) / ($die_width * $die_height)}]]

stage_done floorplan
