Run 55: commit b005d7a's RTL to GDS and sign-off, with B0 on its final database
================================================================================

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

ECO, second round
-----------------

The next session cloned commit de80587 beside the same build folder and ran `make final` at
FECRX_THREADS=12 from 09:25. No input of the stages through eco.odb had changed, so make began
with the second round's extraction.

The extraction of eco.odb read -4.760 ns of setup at ss (TNS -39.9 ns) and +0.037 ns of hold. The
worst path was scan_in[14] to u_frame_buffer.g_macro[3].ram.port1_address[4]'s scan input, through
a clkbuf_1 repeater whose wire took 5.4 ns: the first round's route had detoured that net. The
repair resized 27 cells and added 8 buffers for 115 slew and 48 capacitance violations, resized 34
cells and swapped pins on 36 for 95 setup endpoints, and added 10 hold buffers for 9 endpoints.
After it the session read -0.475 ns (TNS -6.97 ns, u_egress.record_mode[2] to rd_macro[0]) and
+0.050 ns of hold, with the new cells' wires not yet routed. 282 nets were to be routed again.

======  ==========  ========
Pass    Violations  Minutes
======  ==========  ========
0       3,959       3.3
1       1,461       2.9
2       1,368       0.5
3       1,148       4.8
4       1,105       5.1
5       1,088       5.9
6       1,070       6.8
7       1,025       6.2
8       1,004       8.6
9       954         13.5
10      899         17.0
======  ==========  ========

The route took 1 h 15 min in one session, without a stop on pin access, and wrote eco2.odb at
10:58; the finish (filler, GDS) ended at 11:01. The round's closing timing, on global-route
estimates after that route, read -13.483 ns of setup (TNS -93.0 ns) and -0.093 ns of hold; the flow
does not extract or repair after the last round's route.

Results
-------

A0's sign-off (`signoff run signoff/fecrx.toml --record`, from 11:01 to 12:26, beside B0's ECO,
the hand-off views and the base-layer comparison) gave SIGNOFF FAIL with 20 checks passed. Its
rtl and crossings checks, which failed in run 52 on the merged AXI reset stage, now pass every
item of their own (rtl 6 of 6, crossings 6 of 6); they, slack and clocks fail only on pending rows
that nothing fails under any more, and on the misses below.

=====================================  ============================  ============================
Check                                  Run 52 (RTL before b005d7a)   Run 55 (b005d7a)
=====================================  ============================  ============================
rtl                                    3 of 6                        6 of 6
crossings                              5 of 6                        6 of 6
setup at ss                            -6.816 ns (39, TNS -108.3)    -15.507 ns (56, TNS -43.86)
setup at tt / ff                       +0.948 / met                  -2.391 ns (1) / +4.017 ns
hold at ss / tt / ff                   +0.027 / -0.148 / -0.080      +0.064 / +0.037 / +0.050
port skew at ss (core_clk)             0.864 ns                      0.496 ns
clock slew at tt                       1,487 ps (81 pins)            495 ps (40 pins)
slew / capacitance pins over at ss     286 / 87                      191 / 75
router's faults / shorts               556 / 26                      898 / 172
DRC by the deck                        622                           225
LVS shorts / wires at SRAM edges       1 / 1,627                     16 / 1,407
antenna nets                           1,166                         1,249
IR drop, VPWR / VGND                   0.74% (13.39 mV) / --         0.53% (9.54 mV) / 0.52%
power (bench workload)                 226.2 mW                      225.3 mW
cells (size check)                     93,197                        93,135
=====================================  ============================  ============================

Bench 16 of 16, gatesim 24 of 24 on the synthesized and final netlists, equiv 6 of 6, structure
7 of 7, coverage 98.96% of lines and 98.22% of branches, mutants 30 of 30 and 17 of 20 in control.

Setup. 56 endpoints miss at ss, by 43.86 ns in all. The worst, -15.507 ns, is
u_frame_buffer.decode_sum[6]: the second round's setup repair made that register an sdfrtp_4, so
both nets on its pins were routed again. The router took its D net (_004793_, two pins 65 um
apart, west of the stack) east over frame-buffer macro 3 as far as the stack's first column channel
and back, 2,843 um (67.6 um in eco.odb), and the net of u_frame_buffer.decode_sum[5], which the
register reads on its scan input, over macro 6 to the same channel, 2,975 um (374 um before).
The xnor2_1 that drives the first sees 573 fF (19.4 ns of slew at ss), and decode_sum[5]'s register
556 fF: twelve endpoints from decode_sum[5] (decoded_row, decoded_macro) miss by up to 2.207 ns.
The rest are u_egress.record_mode[2] to the readout address registers rd_row and rd_macro (13
endpoints, to -0.780 ns), u_bch_frame_search.count_codeword[0] to root_counts and
s2_uncorrectable_event (17 endpoints, to -0.653 ns), and thirteen others above -0.2 ns, ten of them
from the row search's lane terms to root_position. At tt only
decode_sum[6] misses (-2.391 ns). The detour is one of many: in the final database 177 signal nets
run more than 1 mm longer than their pins' half perimeter, and 596 more than 0.5 mm
(scripts/net_detours.py on final.odb, run by hand; it reports and is not a flow step). In eco.odb
the counts were 175 and 596, and the same script gives the two nets' lengths before and after the
second round.

Routing, the deck and LVS. Of the router checker's 898 faults, 212 lie in the 100 um square at the
list RAM's north-west corner (x 1,600 to 1,700 um, y 2,050 to 2,160 um), 220 over and beside the
list RAM, 139 over frame-buffer macro 7, 118 over macro 3, 50 over macro 0, 14 over macro 6 and 145
elsewhere. Of the deck's 225, 101 m1.2 lie over macro 7, and most of the rest round the list RAM.
LVS counts 1,397 wires at a frame-buffer macro's inner met1 and 10 at the list RAM's, and 16
shorts: one joins VPWR, VGND and net5088, the others join signal nets round the list RAM
(efec_rda_data[9] with u_list_ram.port0_data[7] and gfec_wr_data[13]).

The floorplan script, run by hand on this build's global placement (flow/dump_layout.tcl and
scripts/check_floorplan.py with the synthesized netlist), passed 15 checks with the spare reach
open at 100.5 um, from (2236, 1503) in the stack's north channel; on A0's final database it gave
the same, with 2,412 spare cells of 113,391 instances (2.13%). On B0's final database, read from
DEF, its keep-out, pin, macro and channel checks passed, and the utilization check failed for want
of the floorplan's cell-area property, which that database does not carry.

The hand-off views of both steppings were built (`make handoff-a0 handoff-b0`, one session a
corner), and each abstract passed its check::

    PASS: abstract against keep-out (2205.0, 1618.1, 3240.0, 2160.0): 363 pin shapes, 16 obstructions on 8 layers, none inside it

B0 on run 55
------------

`make b0` (FECRX_THREADS=3, 11:01 to 11:28) built B0 on A0's final database: the ECO took 23 spare
gates for the eight-error readout and 10 for the stage-two status, from 14 groups (the farthest
180.8 um from the pins that it joins), and routed its 94 nets with A0's other wiring held; the
route ended at 4 violations on the ECO's nets (run 52: 30), and 4 of its nets stay over the
antenna ratio. The base-layer comparison passed on all 27 layers through li1 in 389 s::

    BASE LAYERS PASS: all 27 layers present match (389 s)

B0's sign-off (`signoff run signoff/fecrx_b0.toml --record`, from 12:26 to 13:56, beside a probe
of a third ECO round at eight threads) gave SIGNOFF FAIL with 21 checks passed: frozen 6 of 6,
equiv 6 of 6 and rtl 6 of 6 against the patched RTL, crossings 6 of 6, bench 16 of 16 and gatesim
24 of 24. It carries A0's misses with a few of its own:

=====================================  ============================  ============================
Check                                  A0, run 55                    B0, run 55
=====================================  ============================  ============================
setup at ss / tt                       -15.507 / -2.391 ns           -15.507 / -2.391 ns
hold at ss / tt / ff                   +0.064 / +0.037 / +0.050 ns   +0.063 / +0.037 / +0.050 ns
router's faults / shorts               898 / 172                     899 / 173
DRC by the deck                        225                           225
LVS shorts                             16                            17
antenna nets                           1,249                         1,251
slew / capacitance pins over at ss     191 / 75                      200 / 77
=====================================  ============================  ============================

The new routing fault, short and LVS short are one place: net5100, which the ECO rewired, against
u_rs_corrector.codeword_solved_count[55] on met1 at (1418.4, 1867.8), where it meets A0's held
wires. Three of the ECO's nets (s_axi_wdata[4] on met2, b0_correction_enable_7, b0_read_value_4)
break the antenna rule and A0's u_regs.read_value[4] no longer does. The electrical check's
port_buffers item fails on B0 alone: s_axi_wdata[4], unread in A0 and so without an input buffer,
now meets the ECO's spare mux directly.

Not run
-------

The release bars (`signoff run --release`) and the clock report. The four-state check and the scan
shift did not run on this build; CI runs them on every landing, on the netlist of its own global
placement. The hand-off views were built and their abstracts checked, and not read further.

The picture of the final layout is r55_final.png (`make image STAGE=final`, reduced to 1,200 pixels).
