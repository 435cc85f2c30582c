# Filler, final database, GDS and the hand-off views other than Liberty

source flow/setup.tcl
source flow/export.tcl
load_stage checked
set ::clock_tree_built 1
read_constraints

set views $build/views

# Filler
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_placement -verbose

# Nets named as cells
# A Verilog module has one name space for nets and cells, so a net that shares a cell's name is
# renamed. Run 31's tree had eight such pairs, and sign-off could not read its netlist.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} {
        continue
    }
    set suffix 0
    while {[$block findNet ${name}_net$suffix] ne "NULL" || [$block findInst ${name}_net$suffix] ne "NULL"} {
        incr suffix
    }
    $net rename ${name}_net$suffix
    puts "Net $name renamed ${name}_net$suffix: a cell has its name"
    incr renamed
}
puts "Nets renamed: $renamed"

stage_done final

# Netlist and constraints
write_netlist $views/fecrx.v
write_sdc -no_timestamp $views/fecrx.sdc

# Abstract
write_abstract $views/fecrx.lef

# GDS
write_gds $build

# Parasitics
# Extraction orders every wire again and drops the router's patch rectangles, which bring short
# met1, met3 and met4 shapes up to the minimum area. It therefore runs after the GDS is written,
# and nothing is saved from the database after it.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/fecrx.spef
