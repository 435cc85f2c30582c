Run 55: commit b005d7a's RTL through detailed routing and the first ECO round
=============================================================================

Cause
-----

Run 55's stages up to global routing (ten congestion iterations, commit afc35e0) are recorded in
r53_global_route_iterations.rst: 3,893 tracks of overflow and -1.270 ns of setup on the guides.
Its detailed route had been stopped after its first pass at the end of the session before. This
record continues it on the same build folder, at FECRX_THREADS=12, with no input of the earlier
stages changed.

Detailed route
--------------

`make final` on commit 8082185 (the flow files of afc35e0) ran the route stage from 01:09 to
03:17: pin access and the initial pass, then ten optimization passes, 2 h 02 min in the router.

=============================  ==========================  ==========================
Detailed route                 Run 50 (157c914)            Run 55 (afc35e0)
=============================  ==========================  ==========================
global route overflow          2,878 tracks                3,893 tracks
initial pass                   71,745                      73,447
passes 1 to 3                  25,195 / 22,764 / --        26,638 / 23,539 / 5,518
passes 4 to 10                 --                          2,709 / 2,100 / 1,912 / 1,802 /
                                                           1,535 / 1,271 / 1,079
left after ten                 867                         1,079
=============================  ==========================  ==========================

Of the 1,079 violations left (route_drc.rpt, counted by the centre of each marker against the
macros' outlines), 846 are shorts (met1 331, met2 286, met3 182, met4 47) and 231 metal spacing.
504 lie over a macro: 164 over the list RAM, 136 over frame-buffer macro 7, 107 over macro 3, 54
over macro 0, 16 over macro 6, 14 over macro 1 and 13 over macro 8. Run 53's route had left 4,060
over the macros. Of the 575 outside the macros, 278 lie in the 100 um square at x 1,600 to 1,700
um, y 2,100 to 2,160 um, beside and above the list RAM's north-west corner, where its port-0 pins
meet the west strip (nets u_list_ram.port0_data, port0_write_data, gfec_wr_enable and
gfec_wr_data, with reset and scan-enable leaves); 125 at x 2,200 to 2,300 um, y 1,600 to 1,700
um, below the list RAM's south-east corner; and 79 west of the list RAM's south-west corner.

The picture after detailed routing, supplies hidden, is r55_route.png (`make image STAGE=route`,
reduced to 1,200 pixels).

ECO, first round
----------------

The ECO stage began at 03:17 on the routed database. Extraction gave -1.601 ns of setup at ss
(TNS -111.2 ns) and -0.599 ns of hold (run 50: -7.550 and -0.488). The repair resized 97 cells
and added 15 buffers for 173 slew and 34 capacitance violations, resized 278 cells and swapped
pins on 78 for setup (277 endpoints; -0.794 ns after it, as the repair session reads the new
cells without wires), and added 1,135 hold buffers (1,337 endpoints, worst -0.599 ns at a scan
input). 3,376 nets were to be routed again.

Its detailed route, then capped at twenty passes, ran without a stop on pin access:

======  ==========  ========
Pass    Violations  Minutes
======  ==========  ========
0       12,427      3.7
1       2,993       3.4
2       2,645       1.5
3       1,529       6.4
4       1,392       3.7
5       1,315       5.4
6       1,302       6.3
7       1,218       5.4
8       1,203       9.4
9       1,156       15.7
10      1,078       17.1
======  ==========  ========

In the late passes the router worked on about two of its twelve threads. At that pace the ten
remaining passes would have ended after the session, and a stopped route leaves no database, so
the next session would have begun the round again. It was stopped in its eleventh pass, and
commit 20919ea caps each round's route at ten passes, as the route stage is capped. The stage
then started again from its extraction at 05:37 on the same routed database, at commit 20919ea.
Its extraction, repair and route passes repeated the first attempt's figures exactly, and the
round wrote eco.odb at 07:13 with 1,078 violations: 517 outside the macros, 189 over frame-buffer
macro 3, 170 over the list RAM, 138 over macro 7, 50 over macro 0 and 14 over macro 6. The
session's closing timing, on global-route estimates and not on extraction, read -4.928 ns of
setup (TNS -94.3 ns) and +0.017 ns of hold; the second round's extraction, which started at
07:14, was stopped with the session.

Not yet run on this layout
--------------------------

The second ECO round (it starts from eco.odb), the finish (filler and GDS), B0 on the final
database, the hand-off views, the base-layer comparison and both sign-off runs.
