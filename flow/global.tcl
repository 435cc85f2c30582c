# Global placement, scan chains and spare groups

source flow/setup.tcl
source flow/stitch.tcl
source flow/spares.tcl
load_stage pdn
read_constraints
apply_dont_use

# Global placement
# Wirelength-driven, at a target density a little above the average utilization of the logic
# regions. At 0.60 the placer packed cells into clumps and left the rest empty: after repair and
# the tree, 560 of the 40 um bins of run 11 were over 75% full, where global routing overflowed,
# while 568 were empty. At 0.50 (run 12) 190 bins were over 75% full, and global routing still
# overflowed over the whole west strip and north band, whose wires need every track that the
# region has. At 0.45, four points above the logic regions' average of 41%, the cells spread over
# nearly all of the placeable area. Timing-driven placement ran its first buffering pass for over seven
# minutes at this size without finishing, so timing is left to the repair after placement. With
# the stock density penalty the placer diverged near an overflow of 0.2, and a slower rise
# converged.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
global_placement -density 0.45 -max_phi_coef 1.03

stitch_scan_chains
place_spare_groups

# Legal placement
# The placer leaves some cells over the keep-out's edge, and the CI checks read this database.
detailed_placement

stage_done global
