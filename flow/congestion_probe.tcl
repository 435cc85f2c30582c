# Global routing of a saved stage, for judging a placement: the flow's layer adjustments, a few
# congestion iterations, the congestion table and a heat map. The database is not saved.

source flow/setup.tcl
set stage $::env(FECRX_STAGE)
set out $::env(FECRX_OUT)
load_stage $stage

source flow/layer_adjustments.tcl

pin_access
global_route -congestion_iterations 5 -allow_congestion -congestion_report_file $out.rpt
save_image -resolution 4 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {{Heat Maps/Routing Congestion} true} $out.png
