# Netlist and abstract of a routed revision

source flow/setup.tcl
source flow/export.tcl
set views $::env(FECRX_VIEWS)
read_timing
read_db $::env(FECRX_DB)

write_netlist $views/fecrx.v
write_abstract_lef -bloat_occupied_layers $views/fecrx.lef
