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

pdngen

# Supply checks
foreach net {VPWR VGND} {
    check_power_grid -net $net
}

stage_done pdn
