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

Where the congestion lies
-------------------------

In run 50 the congestion lies in the stack. Of the 2,586 tracks of overflow in the global
router's congestion report, 981 lie in grid cells of the stack's channels and 992 in grid cells
over the frame-buffer macros, against 468 over the list RAM and 131 in the rest of the north band.
Run 48's report had 1,293 of its 1,910 inside a macro, most of them over the list RAM. Of the 867 violations
left by the route stage, 508 lie in the stack and 359 over the list RAM. The ECO's first pass then
met 21,243 violations, and eight passes brought them only to 13,277. The picture is the routed
database before the ECO (runs/r50_route.png).

Run 51: the same RTL with run 48's spare groups
-----------------------------------------------

To see what the 93 groups added to the channels cost, a clone of commit c3b5f77 with
flow/spares.tcl as at c022eaf (the stack left out of the grid) and 230 groups ran to placement at
ten threads, and both placed databases were routed globally by flow/congestion_probe.tcl (run 50's
at four threads). The reports were summed by region as above:

==============================================  ==============  ==============
Placed database, probe on placement             Run 50 (268)    Run 51 (230)
==============================================  ==============  ==============
Setup at ss after placement repair (ns)         +0.054          -0.006
Overflow in the congestion report (tracks)      1,832           1,920
of it in grid cells without capacity            1,148           1,069
stack's channels                                1,020           1,097
over the frame-buffer macros                    575             553
over the list RAM                               97              59
rest of the north band                          134             205
==============================================  ==============  ==============

Without the channel groups the placement overflows as much, in the same places, so the groups do
not account for the stack's congestion at placement. Run 47's probe gave 1,813 tracks, about the
same. The rise from 1,832 at placement to 2,878 at the global-route stage, against 1,813 to
2,124 in runs 47 and 48, comes with the clock tree or the global-route stage, and it has not been
traced. The global-route stage kept its first route, since the clock balancing ended worse (a
spread of 3,073.9 register-ns against 2,922.0).

Not run
-------

The ECO's second round, the final database, the hand-off views, B0 and both sign-off runs. The
figures of record therefore stay those of run 48, on the RTL before the repairs.
