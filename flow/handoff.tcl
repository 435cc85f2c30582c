# Netlist and abstract of a routed revision

source flow/setup.tcl
source flow/export.tcl
set views $::env(FECRX_VIEWS)
read_timing
read_db $::env(FECRX_DB)

write_netlist $views/fecrx.v
write_abstract $views/fecrx.lef

# Keep-out box for scripts/check_abstract.py
set handle [open $views/keepout.txt w]
puts $handle [[odb::dbStringProperty_find [ord::get_db_block] fecrx_keepout] getValue]
close $handle
