Run 52: the repaired RTL to GDS and sign-off, ECO rounds routed in sessions of their own
=========================================================================================

Cause
-----

Run 50, the first layout of the repaired RTL, was stopped in its first ECO round with 13,277
violations after eight passes of detailed routing. Its log shows why: the router stopped three
times on a pin without an access point (DRT-1231), and each time flow/eco.tcl destroyed that cell's
wires and called detailed_route again in the same session. Each new attempt started from the
stopped one's state: its first pass reported 2,753 violations at 10% where the first attempt had
none, then 9,954, and the pass ended at 21,243. From commit 4f525fa the ECO's detailed route runs
in sessions of its own (flow/eco_route.tcl): on DRT-1231 it destroys the cell's wires, writes the
repaired database again and ends with code 3, and make starts a fresh session on it.

Run
---

Run 50's build folder held every stage up to the routed database, and no input of those stages had
changed since its commit (157c914), so make took them as built: `make final` on commit 4f525fa at
eight threads started at the ECO stage (11:12) and wrote the final database and GDS at 13:59. The
stages before it are run 50's (runs/r50_repaired_rtl.rst): synthesis 101,263 cells, global route
overflow 2,878 tracks, detailed route 867 violations after ten passes.

=============================  ==========================  ==========================
ECO                            Run 48 (c022eaf)            Run 52 (4f525fa)
=============================  ==========================  ==========================
round 1 extraction             -11.265 ns, hold -0.514     -7.550 ns, hold -0.488
round 1 repairs                22 buffers, 1,082 hold      8 buffers, 926 hold
round 1 nets routed again      3,121                       2,612
round 1 route sessions         1                           4 (three stopped by DRT-1231)
round 1 route, passes 1 to 3   --                          11,293 / 2,456 / 2,070
round 1 route, after twenty    267                         587
round 2 extraction             -12.490 ns, hold -0.078     -5.617 ns, hold +0.010
round 2 repairs                6 buffers, 21 hold          2 buffers, 46 hold
round 2 nets routed again      382                         328
round 2 route, after twenty    189                         518
=============================  ==========================  ==========================

The three stops were on the RESET_B pins of u_bch_row_corrector.fetch_lane[3], search_tag and
u_spare[204].group.flop_1, the same pins as in run 50; the fourth session routed without a stop.
The second round's route stopped on no pin. Both rounds' detailed routes rose again in their last
passes (round 1: 580 after sixteen passes, 997 after seventeen, 587 after twenty).

Of the 518 violations that the second round left, 354 lie over frame-buffer macro 0 (south-west),
303 of them more than 5 um inside its edge, on the write-back nets into that macro
(u_frame_buffer.writeback_lower[6] and [15], writeback_capture[0][13] and [20]); 161 lie over and
round the list RAM and 3 in the stack's channels. Run 48's lay nearly all round the list RAM.

The hand-off views of A0 were built (`make handoff-a0`), and the abstract's check passed on the
routed database::

    PASS: abstract against keep-out (2205.0, 1618.1, 3240.0, 2160.0): 363 pin shapes, 16 obstructions on 8 layers, none inside it

Results
-------

A0's sign-off (commit 4f525fa's files; `signoff run signoff/fecrx.toml --record`, 74 minutes
beside B0's ECO and the hand-off views) gave SIGNOFF FAIL with 20 checks passed:

=====================================  ============================  ============================
Check                                  Run 48 (before the repairs)   Run 52
=====================================  ============================  ============================
rtl                                    6 of 6                        3 of 6 (registers, resets,
                                                                     macro inputs)
crossings                              6 of 6                        5 of 6 (reset/core_rst_n)
setup at ss                            -6.897 ns (87, TNS -173)      -6.816 ns (39, TNS -108.3)
setup at tt                            -0.043 ns (2)                 +0.948 ns
hold at ss / tt / ff                   +0.062 / -0.002 / +0.047      +0.027 / -0.148 / -0.080
port skew at ss (core_clk)             0.574 ns                      0.864 ns
clock slew at tt                       939 ps (26 pins)              1,487 ps (81 pins)
slew / capacitance pins over at ss     216 / 72                      286 / 87
router's faults / shorts               195 / 15                      556 / 26
DRC by the deck                        49                            622
LVS shorts / wires at SRAM edges       1 / 239                       1 / 1,627
antenna nets                           1,239                         1,166
IR drop, VPWR                          0.52% (9.39 mV)               0.74% (13.39 mV)
power (bench workload)                 223.7 mW                      226.2 mW
=====================================  ============================  ============================

The rtl and crossings failures have one cause. The repair of the AXI reset pulse gave CONTROL.MODE
a synchronizer of its own on axi_rst_n whose first stage (asynchronous clear, D = 1, axi_clk)
equalled u_axi_reset's first stage, and synthesis merged the two. The crossings check then found
u_axi_reset.stages[0] feeding two second stages (u_axi_reset.stages[1] and
u_axi_sync_reset.stages[1]), and the rtl check paired the remaining register with the RTL's other
stage: its reset differs, and 1,671 registers' next states and 321 macro inputs differ, all listed
ones downstream of MODE (irq, mode, u_regs.corrected_ones); they were not traced one by one.
Commit b005d7a takes MODE's reset from axi_reset_n, registered at each axi_clk edge; synthesis of
it (a trial in a scratch folder, not a flow run) gives u_axi_reset.stages[0] a single load, and
the bench passes 16 of 16 on it. It has not been laid out.

The worst setup path is now inside the frame buffer (u_frame_buffer.decode_sum[7] to
decoded_row[3]), then u_egress.record_mode[0] to the readout address registers (-5.43 ns); the
egress's count of ones, run 48's worst, no longer misses. The hold misses are four scan-input
endpoints (u_frame_buffer.decoded_macro[1] to decoded_macro[2]), at tt and ff: the ECO's second
round read +0.050 ns at ff after its repair, and its own route moved those nets afterwards. Of the
622 violations by the deck, 583 lie over frame-buffer macro 0 and 36 at the list RAM.

The floorplan script, run on this build's global placement (`make ci-checks`), passed 15 checks
with the spare reach open at 100.9 um (utilization 47.5% at the floorplan). Its keep-out and pin
checks, run by hand on the final databases of both steppings (flow/dump_layout.tcl and
scripts/check_floorplan.py), found no cell, row, pin or wire below met5 in the keep-out and every
pin on its side.

B0 on run 52
------------

`make b0` on commit ec4419f built B0 on A0's final database: the ECO took 22 spare gates for the
eight-error readout and 10 for the stage-two status, from 15 groups (the farthest 193 um from the
pins that it joins), and routed its 95 nets with A0's other wiring held; the route ended at 30
violations (run 48: 29). The base-layer comparison passed on all 27 layers through li1 in 336 s::

    BASE LAYERS PASS: all 27 layers present match (336 s)

A first `make handoff-b0` on commit 4f525fa stopped in write_abstract: B0's database, read from
DEF by flow/eco_b0_finish.tcl, had no keep-out property. From commit ec4419f the ECO session
writes A0's keep-out box beside its outputs and the finish session sets it on the B0 database;
B0 was built again with it, and its abstract passed the keep-out check as A0's did.

B0's sign-off (`signoff run signoff/fecrx_b0.toml --record`) gave SIGNOFF FAIL with 21
checks passed: frozen 6 of 6, equiv 6 of 6 against the patched RTL, bench 16 of 16 and gatesim 24
of 24. It fails rtl and crossings for A0's cause, and carries A0's other misses with a few of its
own:

=====================================  ============================  ============================
Check                                  A0, run 52                    B0, run 52
=====================================  ============================  ============================
setup at ss / hold at tt / ff          -6.816 / -0.148 / -0.080 ns   -6.816 / -0.148 / -0.080 ns
router's faults / shorts               556 / 26                      566 / 33
DRC by the deck                        622                           624
LVS shorts                             1                             5
antenna nets                           1,166                         1,168
slew / capacitance pins over at ss     286 / 87                      292 / 88
=====================================  ============================  ============================

The ten new routing faults lie in the corrector's area, each on a net that the ECO rewired
(b0_correction_disable_2, u_rs_corrector.codeword_solved_count[11], [31] and [47]) or next to one,
against A0's held wires; the seven new shorts and four new LVS shorts are there too. The two new
violations by the deck are m1.2, outside the macros. The electrical check's port_buffers item
fails on B0 alone: s_axi_wdata[4], unread in A0 and so without an input buffer, now meets the
ECO's two spare muxes directly. Under run 48's pending rows, keyed by whole checks, that item
was not shown as a miss of its own; B0's ECO reads the same port in run 48.

Not run
-------

The release bars (`signoff run --release`) and the clock report. The four-state check and the scan
shift did not run on this build; CI runs them on every landing, on the netlist of its own global
placement (for commit d95c80f: no unknown control output in 392 cycles, and 16 chains shifting).
The hand-off views were built and their abstracts checked, and not read further.

The picture is r52_final.png (make image STAGE=final).
