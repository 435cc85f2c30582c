# Filler, final database, GDS and the hand-off views other than Liberty

source flow/setup.tcl
source flow/export.tcl
load_stage route
set ::clock_tree_built 1
read_constraints

set views $build/views

# Filler
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_placement -verbose
stage_done final

# Netlist and constraints
write_netlist $views/fecrx.v
write_sdc -no_timestamp $views/fecrx.sdc

# Parasitics
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/fecrx.spef

# Abstract
write_abstract_lef -bloat_occupied_layers $views/fecrx.lef

# GDS
write_gds $build
