Run 59: layout of the repaired RTL with the route check
=======================================================

Cause
-----

No finished layout holds the GFEC list-queue repair of commit 08eb147: run 58 stopped in its first
ECO round, and its build folder is gone with the machine that held it. Run 59 lays A0 out again
from synthesis, with the route check before the finish (commit 1525850), which times the last ECO
round's route on its own extraction and routes its detours that break timing again or stops the
run. B0, the hand-off views, the base-layer comparison and both sign-offs follow on its final
database.

Run
---

A clone of commit 9c5e269 with an empty build folder ran ``make route`` at twelve threads
(FECRX_THREADS=12) from 07:04. When the route stage ended (09:21), a script took the clone to
commit 6323179 (the route check, 1525850, and B0's check as a step of its own) and ran ``make
final`` at twelve threads; the stages through detailed routing were not redone, since their inputs
were unchanged (the stamps compare content). Commit 8e618d1, which only changes the check's
logging and adds a guard on its reference file, came after and is not in this run.

==============================  ==========================  ==========================
Stage (end, run 59)             Run 58                      Run 59
==============================  ==========================  ==========================
synthesis: cells (07:06)        102,808                     102,808
placement: setup at ss (07:39)  -0.082 ns, TNS -0.741       -0.082 ns, TNS -0.741
placement: west strip, north    49.1%, 46.3%                49.1%, 46.3%
clock tree: setup after repair  -0.630 ns, TNS -25.93       -0.630 ns, TNS -25.93
(07:52)
clock tree: hold after repair   +0.074 ns (4,042 hold       +0.074 ns (4,042 hold
                                buffers)                    buffers)
global route: setup, hold at    -1.102 ns (TNS -116.3),     -1.102 ns (TNS -116.3),
ss on the guides (08:07)        -0.806 ns                   -0.806 ns
global route: balancing         3,258 to 2,213 reg-ns,      3,258 to 2,213 reg-ns,
spread, largest offset          1.303 ns                    1.303 ns
==============================  ==========================  ==========================

Every stage through global routing gave run 58's figures (run 58's global route at commit
d342a3b): at twelve threads the flow repeats.

Detailed route
--------------

The route stage ran from 08:07 to 09:21 on the global route: pin access, the initial pass and ten
optimization passes, which gave run 58's counts (74,985 after the initial pass; 26,088 / 23,014 /
5,349 / 2,466 / 1,951 / 1,775 / 1,601 / 1,414 / 1,390 / 1,164) and 7,527,964 um of wire (the
router's own total). Antenna repair was skipped on the route with violations. The route's
extraction read -1.261 ns of setup (TNS -57.20 ns) and -0.876 ns of hold at ss, as in run 58.

ECO rounds
----------

==============================  ==========================  ==========================
Round                           Opening (own extraction)    After the repair (estimate)
==============================  ==========================  ==========================
1 (on route.odb)                setup -1.261 ns, TNS        setup -0.335 ns, TNS
                                -57.20; hold -0.876 ns      -9.837; hold +0.050 ns
2 (on eco.odb)                  setup -3.470 ns, TNS        setup -0.355 ns, TNS
                                -33.45; hold +0.044 ns      -8.547; hold +0.050 ns
3 (on eco2.odb)                 setup -13.625 ns, TNS       setup -5.735 ns, TNS
                                -117.39; hold +0.050 ns     -18.67; hold +0.050 ns
==============================  ==========================  ==========================

The first round resized 92 cells and inserted 13 buffers for 175 slew violations, upsized 140 cells
and swapped pins on 39 for setup, and inserted 2,017 hold buffers; 4,698 nets were routed again,
in one session of five passes (12,030 after the initial pass, then 3,116 / 2,827 / 1,451 / 1,280 /
1,246). Its route took the worst setup endpoint from the repair's -0.335 ns to -3.470 ns
(u_bch_row_corrector.wb_old_data[25], then u_rs_locator[1].locator.evaluator_term[3][7] on its
scan input at -2.65 ns and rs_fix_mask[13] at -2.35 ns), which the second round read on its own
extraction. The second round resized 21 cells and inserted 5 buffers for 101 slew and 46
capacitance violations, upsized 17 cells and swapped pins on 30 for setup and inserted 22 hold
buffers; 233 nets were routed again (289 in the second session, after the first stopped on a pin
without access point: 3,910, then 1,488 / 1,391 / 1,177 / 1,132 / 1,122). That route took
u_frame_buffer.decoded_row[8]'s D net the long way: the third round read -13.625 ns there
(decoded_row[7], [4] and [6] at -7.8 to -7.3 ns). The third round upsized 33 cells and swapped
pins on 36, which its estimate put at -5.735 ns, and routed 142 nets again (216 in the session:
2,422, then 1,411 / 1,314 / 1,173 / 1,112 / 1,105 / 1,099 / 1,040 / 1,030 / 992 / 947).

Route check
-----------

The route check (make check) read the third round's route on its own extraction at 11:12:
-6.760 ns of setup at ss (TNS -27.76 ns), hold +0.146 ns at ss and +0.049 ns at ff, 183 pins
over the slew limit and 77 over the capacitance limit. Against route.odb's lengths 34 nets were
lengthened 1.5 times or more, 16 were detours and 12 of them broke timing:

==================================  =========  =========  ==========================
Net                                 Route (um) eco3 (um)  Driver slack, limits
==================================  =========  =========  ==========================
u_frame_buffer.decode_sum[6]        174.4      3,096.4    -6.760 ns, slew, capacitance
_004802_                            128.0      2,814.4    -6.760 ns, slew, capacitance
u_frame_buffer.decode_sum[5]        179.6      421.1      -4.217 ns
u_frame_buffer.decode_sum[3]        161.9      384.1      -4.001 ns
_024257_                            209.1      422.3      -0.212 ns
_000638_                            365.3      798.1      -0.023 ns, slew, capacitance
u_frame_buffer.decoded_macro[3]     805.9      3,576.4    +0.236 ns, slew, capacitance
u_frame_buffer.decoded_row[3],      565 to     2,048 to   +7.8 to +8.5 ns, slew,
[4], [6], [7]                       775        2,542      capacitance
net10933 (made by the first round)  new, 524   2,448.7    +2.404 ns, slew
                                    half
                                    perimeter
==================================  =========  =========  ==========================

The four others (gfec_wr_data[1], decoded_row[2], [5] and [8]) meet timing and their limits. The
detour repair gave each of the 12 guides over its pins' box, one gcell wider each way
(decode_sum[6]: 855.6, 1,000.5 to 966.0, 1,090.2 um), and routed them again as eco4.odb. Eight of
the twelve boxes lie within x 855 to 1,001 um and y 489 to 1,098 um: along the west edge of
frame-buffer macro 3 (x 981.7 um) and at the west mouth of the row channel between macros 3 and 6
(y 980.6 to 1,081.6 um), where run 56's long nets also started.

Trials of the route check
-------------------------

flow/route_check.tcl and scripts/route_check.py were run by hand at commit 8e618d1 on this run's
databases and extractions, in a folder of their own at three threads (not flow stages):

- route.odb against its own lengths: 110,426 nets measured, none lengthened, PASS; its timing
  summary equals the first ECO round's opening (-1.261 ns, TNS -57.20, hold -0.876 ns at ss).
- route.odb against its lengths divided by three: 16,680 nets lengthened 1.5 times or more, 5,816
  detours, 411 of them breaking timing, exit 4. With the reference given the check's own output
  name the session stopped on the guard that commit 8e618d1 added.
- eco.odb, the first round's route, against route.odb's lengths: 32 nets lengthened, 11 detours,
  all 11 breaking timing, exit 4: net10933, a net that the round made, 2,460 um for pins 522 um
  apart (half perimeter), whose driver carries the -3.470 ns endpoint; _000638_ 798 um (365 before,
  -0.710 ns); u_frame_buffer.decoded_macro[3] 3,576 um (806 before) and decoded_row[2] to [8]
  1,233 to 2,550 um (565 to 775 before), over their slew and capacitance limits with positive
  slack; gfec_wr_data[1] 691 um (128 before). The flow does not check the first round's route (the
  second round repairs on its extraction); the trial shows what the check finds in such a route.
- The repair, by hand on route.odb: the first five of the 411 nets named against the divided
  lengths (_000195_, _000546_, _000638_, _004705_ and _004707_, 338 to 2,198 um) lost their wires
  and got guides over their pins' box (flow/detour_repair.tcl, 6 s), and flow/eco_route.tcl routed
  them at one pass (FECRX_ROUTE_ITERATIONS=1; the first session stopped on a pin without access
  point, the second ended at 10:46). Their lengths became 390, 277, 328, 807 and 788 um (before
  439, 338, 365, 2,111 and 2,198), and the check of the result against route.odb's lengths passed
  (0 nets lengthened), with -1.260 ns of setup (TNS -56.96) and 439 pins over the slew limit
  (route.odb: -1.261, -57.20 and 451).

The repair's route ran in one session of five passes (1,258 after the initial pass, then 1,005 /
972 / 955 / 953 / 937, to 11:32), and its check at 11:36 passed:

==============================  ==========================  ==========================
Check at ss (own extraction)    eco3.odb                    eco4.odb (checked.odb)
==============================  ==========================  ==========================
setup WNS, TNS                  -6.760 ns, -27.76 ns        -0.465 ns, -14.60 ns
hold WNS (ss / ff)              +0.146 / +0.049 ns          +0.146 / +0.046 ns
pins over slew, capacitance     183, 77                     150, 69
detours, breaking timing        16, 12                      4, 0
router's violations             947                         937
==============================  ==========================  ==========================

The repaired nets' lengths: decode_sum[6] 179.6 um, _004802_ 142.2, decode_sum[5] 175.2,
decode_sum[3] 161.0, _024257_ 242.1, _000638_ 338.2, decoded_macro[3] 851.4, decoded_row[3], [4],
[6] and [7] 637.7 to 665.4, net10933 551.5 um. The four detours left (gfec_wr_data[1] 680 um,
decoded_row[2], [5] and [8] 1,235 to 1,591 um) meet timing and their limits, so the check let them
stand. The finish read checked.odb (eco4.odb) and wrote final.odb and the GDS at 11:38: from an
empty build folder to GDS in 4 h 34 min at twelve threads. The ECO rounds ended at 09:47 (eco.odb),
10:16 (eco2.odb) and 11:08 (eco3.odb); the detour repair ran from 11:12 to 11:32.

B0, views and sign-off
----------------------

From 11:39 A0's sign-off ran at twelve cores (``signoff run signoff/fecrx.toml --record --out
build/signoff-full -j 12``, to 12:34), beside ``make b0`` at three threads (to 12:07), the picture
(r59_final.png, flow/image.tcl on final.odb), ``make handoff-a0`` and ``make handoff-b0`` (each
abstract passed its check against the keep-out: 363 pin shapes, 16 obstructions on 8 layers, none
inside) and ``make base-layer-check`` (BASE LAYERS PASS: all 27 layers present match, 291 s).

B0's route check read its spliced database on its own extraction against A0's final lengths:
-0.465 ns of setup at ss (TNS -14.60), hold +0.144 ns, 159 pins over the slew limit and 71 over
the capacitance limit; 9 nets lengthened, one detour (u_regs.status_clear_strobe, 212 um for 3.3
before, +2.989 ns) that meets timing: PASS. B0's sign-off has not run on this database.

A0's sign-off ended SIGNOFF FAIL (22 checks passed; failed: drc, lvs, slack, clocks; open: routing,
antenna, electrical), with the pending file of run 55:

==============================  ==========================  ==========================
Sign-off                        Run 55 (A0)                 Run 59 (A0)
==============================  ==========================  ==========================
setup at ss                     -15.507 ns, 56 endpoints,   -0.465 ns, 54 endpoints,
                                43.86 ns                    14.6 ns
setup at tt                     -2.391 ns                   +3.713 ns
hold at ss / tt / ff            +0.064 / +0.037 / +0.050    +0.151 / +0.051 / +0.046
port skew at ss                 0.496 ns                    0.631 ns (queue_entry[1343])
clock slew at tt                495 ps, 40 pins             304 ps, 33 pins
slew, capacitance at ss         191, 75 pins                121, 69 pins
router's violations, shorts     898, 172                    956, 158
deck violations                 225                         607
LVS shorts, inner-metal wires   16, 1,407                   18, 2,914
antenna nets                    1,249                       1,254
IR drop, power                  0.53%, 225.3 mW             0.62%, 230.2 mW
==============================  ==========================  ==========================

The worst setup path is the RS solver's discrepancy chain, u_rs_solver.lambda[59] to previous[18].
The lvs and slack checks also failed on three pending rows under which nothing failed any more
(setup at tt in both modes, and the list RAM's inner-metal row); signoff/pending has since been
re-keyed to run 59's report for A0, with those rows removed and rows added for the port skew and
the deck's m1.1 and m3.1; the sign-off has not been run again on it. One router short,
u_frame_buffer.decoded_address[10] to decoded_row[7] on met1 at (959.79, 985.49) um, lies where
the detour repair routed decoded_row[7]; the others were not located further than their first
entries in signoff/pending.

Not run
-------

B0's sign-off on this run's B0 database, the floorplan script on the final database, the scan
shift and four-state checks on this run's netlists (CI runs them on the same RTL), and the clock
report of the final tree.
