# Parasitics of the routed database for the timing ECO
# Extraction drops the router's patch rectangles from the wires, so this session saves no database.

source flow/setup.tcl
read_db $build/route.odb
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/route.spef
