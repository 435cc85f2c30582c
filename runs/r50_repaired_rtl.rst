Run 50: first layout of the repaired RTL, with spare groups in the stack's channels
===================================================================================

Cause
-----

The RTL was repaired for short core resets, an AXI reset pulse between clock edges, GFEC frames
cut during the first words of a row's readout or while uncorrectable codewords are reported, and a
lone stage-one correction in bit lanes 30 and 31 of an EFEC frame's row 3. The floorplan script
now counts the rows of the SRAM stack's channels as placeable points for the spare groups, so the
flow no longer leaves the stack out of the spare grid, and the design has 268 spare groups in
place of 230. The abstract LEF now leaves the keep-out open.

Run
---

A clone of commit 157c914 with an empty build folder ran `make final views` at twelve threads
from 04:59. The run was stopped at 09:19 in the first ECO round, which was not converging and
could not have reached sign-off within the session.

Synthesis gave 101,263 cells (run 48: 100,765). The floorplan script on the global placement
passed every check but one::

    PASS spare share: 268 groups, 2412 cells of 93536 instances: 2.58%, target 2 to 2.6%
    FAIL spare reach: farthest placeable point (2241, 1503) is 100.9 um from a group, limit 100 um

scripts/spare_grid.py covers every row at a reach of 96 um with 265 sites (it reported a farthest
point of 95.7 um), and flow/spares.tcl centres each group's span on its site. The check measures
a group by the mean of its cells' centres, which the two wide scan flops at one end of the row
pull 7 um from the middle of the span. The miss is listed in signoff/pending as
floorplan.spare_reach, which the floorplan script now reads.

=============================  ==========================  ==========================
Stage                          Run 48 (c022eaf)            Run 50 (157c914)
=============================  ==========================  ==========================
global route overflow          2,124                       2,878
setup at global route (est.)   -7.582 ns                   -4.769 ns
detailed route, passes 1 to 3  71,050 / 25,080 / 21,683    71,745 / 25,195 / 22,764
detailed route, after ten      540                         867
ECO round 1 extraction         -11.265 ns, hold -0.514     -7.550 ns, hold -0.488
ECO round 1 repairs            22 buffers, 1,082 hold      8 buffers, 926 hold
ECO round 1 nets routed again  3,121                       2,612
ECO round 1 route              267 after twenty passes     13,277 after eight passes, stopped
=============================  ==========================  ==========================

Diagnosis
---------

The congestion moved from the list RAM to the stack. Of the 2,586 tracks of overflow in the global
router's congestion report, 981 lie in grid cells of the stack's channels and 992 in grid cells
over the frame-buffer macros, against 468 over the list RAM and 131 in the rest of the north band.
Run 48's report had 1,293 of its 1,910 inside a macro, mostly the list RAM. Of the 867 violations
left by the route stage, 508 lie in the stack and 359 over the list RAM. The 93 groups added to
the channels each bring two flops on the clock tree, a reset and a scan-in and scan-out net into
channels that already carry the frame buffer's capture, write-back and readout logic and every
wire down the stack (runs/r17_channels.rst). The ECO's first pass then met 21,243 violations, and
eight passes brought them only to 13,277.

The picture is the routed database before the ECO (runs/r50_route.png). Run 51 places the same RTL
with the spare groups of run 48 to see what the channel groups cost at placement.

Not run
-------

The ECO's second round, the final database, the hand-off views, B0 and both sign-off runs. The
figures of record therefore stay those of run 48, on the RTL before the repairs.
