# Power grid of fecrx

source flow/setup.tcl
load_stage floorplan

# Core grid
# met1 rails under the rows, met4 straps upright between the macros, met5 straps across the whole
# block. The chip feeds met5 where its straps meet the block's edge, so they are the block's pins.
# The routing obstructions of the keep-out stop the met4 straps there; no rows means no rails.
set_voltage_domain -name CORE -power VPWR -ground VGND
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch 27.2 -offset 13.6
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM grids
# Each SRAM has a vccd1/vssd1 ring on met3 and met4; the met5 straps that cross it join its met4
# sides.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} \
    -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

# Strap ends at the SRAMs' pin edges
# The SRAMs' signal pins are met4 stubs along their top and bottom edges, whose way out is up on
# met4. A core met4 strap cut at the macro grid's 2 um halo would end 3 um from the edge, over or
# beside some of them, and short or crowd their wires. While the grid is built, a met4 obstruction
# 6 um deep along each of those edges stops the straps short of it; it is removed afterwards, so
# that the pins' wires may use the strip.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set strap_clearance [expr {round(6.0 * [$block getDbUnitsPerMicron])}]
set strap_stops {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach {y0 y1} [list [$box yMax] [expr {[$box yMax] + $strap_clearance}] [expr {[$box yMin] - $strap_clearance}] [$box yMin]] {
        lappend strap_stops [odb::dbObstruction_create $block [$tech findLayer met4] [$box xMin] $y0 [$box xMax] $y1]
    }
}
if {[llength $strap_stops] != 20} {
    error "expected strap stops at 10 SRAMs, made [llength $strap_stops]"
}

pdngen

foreach obstruction $strap_stops {
    odb::dbObstruction_destroy $obstruction
}

# Supply checks
foreach net {VPWR VGND} {
    check_power_grid -net $net
}

stage_done pdn
