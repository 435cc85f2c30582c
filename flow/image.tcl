# Layout picture of a database, without the supply nets

source flow/setup.tcl
read_db $::env(FECRX_DB)
save_image -resolution 2 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(FECRX_PNG)
