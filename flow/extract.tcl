# Parasitics of a routed database, one session a corner: a stage of build/flow
# (FECRX_EXTRACT_STAGE: route, eco, eco2, eco3 or eco4), written as STAGE_CORNER.spef, or another
# database (FECRX_EXTRACT_DB, B0's) written as FECRX_EXTRACT_OUT_CORNER.spef
# Extraction drops the router's patch rectangles from the wires, so this session saves no database.
# The slow corner takes the kit's maximum rules and the fast corner its minimum rules, with the
# cut resistances of sky130 (mcon 9.3, via 4.5, via2 and via3 3.41, via4 0.38 ohm a cut) that the
# tech LEF lacks, as the sign-off's extraction sets them. Run 42's ECO took the platform's nominal
# rules at both corners: it left hold at +0.050 ns at ff, where sign-off found -0.077 ns.

source flow/setup.tcl
set corner $::env(FECRX_EXTRACT_CORNER)
if {[info exists ::env(FECRX_EXTRACT_DB)]} {
    set db $::env(FECRX_EXTRACT_DB)
    set out $::env(FECRX_EXTRACT_OUT)
} else {
    set db $build/$::env(FECRX_EXTRACT_STAGE).odb
    set out $build/$::env(FECRX_EXTRACT_STAGE)
}
set rules [dict get {slow max fast min} $corner]
read_db $db
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
write_spef ${out}_$corner.spef
