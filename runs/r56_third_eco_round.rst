Run 56: a third ECO round on run 55's second (probe)
====================================================

Cause
-----

Run 55's sign-off missed setup by 15.507 ns at ss (TNS -43.86 ns, runs/r55_layout.rst). The second
ECO round's repair had upsized u_frame_buffer.decode_sum[6] to an sdfrtp_4, and its route then took
the register's D net (_004793_, two pins 65 um apart) 2,843 um over frame-buffer macro 3 and back,
and the net of decode_sum[5], which the register reads on its scan input, 2,975 um. The flow neither
extracted nor repaired after that route. The round's own closing timing on global-route estimates
(-13.483 ns) already showed it.

Fix
---

From commit 7927183, flow/eco.tcl and the Makefile run a third round (eco3.odb) on the second
round's extraction, and the finish reads it. flow/report_timing.tcl times a stage on its own
extraction where one exists, so `make timing-reports STAGE=eco3` reads what the round wrote.

Probe
-----

The third round ran by hand on a copy of run 55's eco2.odb, in a build folder of its own, with the
Makefile's eco3 commands (extraction at both corners, `FECRX_ECO_ROUND=3` flow/eco.tcl, then
flow/eco_route.tcl), at FECRX_THREADS=8, from 12:31 to 14:12, beside B0's sign-off. Its extraction
of eco2.odb read exactly what sign-off read: -15.507 ns of setup at ss, TNS -43.864 ns. The repair
resized 2 cells for 93 slew and 43 capacitance violations and 24 for 56 setup endpoints (among them
the xnor2_1 ahead of _004793_, now an xnor2_4, and the maj3 chain before it), swapped pins on 26,
and added one hold buffer; 111 nets were to be routed again. The route ran ten passes in one
session, 1 h 31 min (2,021 after the initial pass, then 1,173 / 1,160 / 948 / 922 / 855 / 855 /
855 / 850 / 844 / 829), and ended at 829 violations (second round: 899).

Extraction of eco3.odb and flow/report_timing.tcl in gfec mode:

==============================  ==========================  ==========================
Timing at ss, gfec              eco2.odb (run 55)           eco3.odb (probe)
==============================  ==========================  ==========================
worst setup slack               -15.507 ns                  -1.538 ns
total negative slack            -43.864 ns                  -14.589 ns
worst hold slack                +0.050 ns                   +0.050 ns
router's violations             899                         829
==============================  ==========================  ==========================

The worst endpoint is still decode_sum[6] (-1.538 ns): the route took _004793_ the same way again
(2,828 um), and the stronger driver leaves 4.1 ns on that wire. decode_sum[5]'s net is back to 309
um. Next come u_egress.record_mode[2] to rd_macro (-0.696 ns) and
u_bch_frame_search.count_codeword[0] to root_counts (-0.674 ns), which the second round had left.
The register's D pin stands by the stack's west edge at the mouth of the row channel between
macros 3 and 6, and why the router takes its net round the macro twice over has not been traced.

Guides of the long nets
-----------------------

The third round's repair session was repeated on the same database at two threads, as a probe; it
gave _004793_ the same 173 guide boxes (122 on met1, 44 on met2), which already run south down the
stack's west edge, east along the row channel between macros 0 and 3, north up the column channel
between macros 3 and 4 and west along the channel between macros 3 and 6 to the register, whose
pins are 60 um from the driver's: the long way is the incremental global router's, and the
detailed router follows it. Of the 111 nets that the session routed again, nine have guide boxes
that add up to more than 300 um beyond their pins' half perimeter. Eight of them (the register's
two nets, three write-back address bits, a scan-enable leaf, a reset leaf and net4145) have their
pins within 200 um west of the west mouth of the row channel between macros 3 and 6, and one at
that channel's east end. Run 58's global route has its densest spot there too
(r58_congestion.png). Why the router found no way through that mouth has not been traced.

Not run
-------

The finish, B0 and both sign-offs on the third round, and the other modes' timing. Run 55 stays the
figure of record. The picture after the third round is r56_eco3.png.
