Run 62: the list RAM's corners cleared, and the grid's straps stopped short of the SRAMs' pins
==============================================================================================

Cause
-----

Run 61's router left 239 of its 248 faults, most of the deck's markers, 12 of the 19 macro deck
markers and the LVS shorts at the list RAM's north-west and south-west corners, and 8 faults at
frame-buffer pins under met4 strap ends. Traced in run 61's databases:

- Global placement held every cell of a net to an SRAM pin beside the pin. For the list RAM's
  north edge that point lies in the rowless north channel, so detailed placement put all 72 of
  those cells into the rows at the channel's mouth: 82 to 96% of the area in the 40 um west of the
  macro's north-west corner.
- The list RAM's 40 um west channel, counted in the floorplan's placeable area, had no blockage.
- The core grid's met4 straps ended 3 um from the SRAMs' top and bottom edges, over or beside met4
  pin stubs whose way out is up (macro 6's dout1[7] at x 1,212.23 to 1,212.61 um under a VGND
  strap at 1,212.45 to 1,214.05 um).

Fix
---

Commit 9d3182c: cells whose hold point lies on no row are left to the placer (flow/global.tcl); a
soft blockage covers the list RAM's west channel from 40 um below the macro to the core's top edge
(flow/floorplan.tcl); and a met4 obstruction 6 um deep along every SRAM's top and bottom edge,
present only while pdngen runs, stops the core straps short of the pin stubs (flow/pdn.tcl).

Run
---

A new machine held no earlier build, so ``make final`` at twelve threads (FECRX_THREADS=12) on
commit b37eb58 (the flow of 9d3182c; b37eb58 changed only comments) built A0 from the RTL, from 15:08 to 18:40:
synthesis 102,808 cells, as in runs 59 to 61. Global placement held 1,089 SRAM pin cells beside
their pins and left 72 (the list RAM's north edge) to the placer.

==============================  ==========================  ==========================
Stage                           Run 61                      Run 62
==============================  ==========================  ==========================
placement: setup at ss          -0.082 ns (run 58)          +0.053 ns
clock tree: setup, hold         -0.630, +0.074 ns (run 58)  -0.440, +0.075 ns
global route: overflow          3,340: met1 522, met2       5,140: met1 1,271, met2
                                1,809, met3 683, met4 326   2,440, met3 1,083, met4 346
nets given guides round the     67 after the first route,   110 after the first route,
SRAMs                           82 after the balancing      126 after the balancing
port registers at ss on the     +0.314 ns after the move    +0.480 ns after the move
guides, latest after the mean                               (writeback_capture[6][14])
detailed route, violations      78,308 ... 354 (ten         92,634 / 26,720 / 24,133 /
after each pass                 passes)                     4,311 / 1,347 / 771 / 593 /
                                                            355 / 313 / 250
ECO rounds: violations left     430 / 444 / 261             474 / 456 / 298
route check                     12 detours, 10 breaking     27 detours, 14 breaking
                                timing, repaired            timing (setup -7.532 ns),
                                                            repaired: 11 left, none
                                                            breaking timing
after the repair: violations    248                         385
==============================  ==========================  ==========================

Where the route's faults lie now
--------------------------------

None of the detailed route's 250 violations after its tenth pass, and none of the 385 left after
the detour repair, lies at the list RAM's north-west or south-west corner. They lie instead at two
other macro corners of the stack (scripts of this analysis not committed; counts of the router's
report by place):

==========================================  ==========================  ==========================
Place                                       route stage (250)           after the repair (385)
==========================================  ==========================  ==========================
row channel between frame-buffer macros 3   95                          187
and 6, at its west mouth (x 920 to 1,000,
y 960 to 1,010 um)
frame-buffer macro 0's south-east corner    72                          67
(x 1,640 to 1,700, y 20 to 60 um)
elsewhere (the band above the stack at x    50                          131
2,200, and single faults)
==========================================  ==========================  ==========================

The global route's overflow grew from 3,340 to 5,140 tracks, most of it over the frame-buffer
macros (2,545 of the report's 5,403) and in the stack's channels (1,641), the first bins at the
row channel's west mouth ((950, 950) and (950, 1,050) um, 70 and 60) and south of macro 0's
south-east corner ((1,600, 0) and (1,650, 0) um).

The grid's change does not take routing room from these places: run 62's power grid has fewer
supply vias in the stack's channels than run 61's pdn.tcl gives on the same floorplan (4,082
against 4,285 met2-to-met3 vias in the channel between macros 3 and 6, 47,397 against 48,133 in
the core), and the same over the macros. The placement changed it. A congestion probe
(``flow/congestion_probe.tcl``: five iterations, three threads) of global placement on the same
netlist, once for each of three sets of flow files, read:

==========================================  ==============  =======================
Floorplan, grid and global placement         Overflow        of it over the
                                                             frame-buffer macros
==========================================  ==============  =======================
run 61's (commit d4373df)                    1,481           301
run 62's without the west channel's soft     2,686           1,182
blockage (run 61's floorplan.tcl)
run 62's (commit b37eb58)                    7,795           5,665
==========================================  ==============  =======================

(In run 62's probe one gcell at (1,662.9, 6.9) um reported a usage of 65,535 against a capacity
of 17, a counter's limit rather than wires; it is left out.) Each figure is one probe, and the
cell area that run 62's placement puts into each channel of the stack differs from run 61's by
less than 3,000 um2, so the probes show where the overflow grows with each change but not why.

The second set was then carried on as a trial (not a flow run: its own folder, eight threads,
place.tcl, cts.tcl and grt.tcl by hand) to the global route's first pass: setup at placement
-0.048 ns, and at the global route 6,022 tracks of overflow (met1 1,505, met2 3,042, met3 1,096,
met4 379), 3,240 of the report's 6,587 over the frame-buffer macros, 131 nets given guides round
the SRAMs, and the first bins again at the row channel's west mouth ((950, 950) um, 68) and south
of macro 0 ((1,600, 0) um, 61). Without the soft blockage the global route is no better than run
62's 5,140, so the probes at global placement do not rank the changes; the trial was stopped
during its clock balancing. What raised the overflow over the stack from run 61's 3,340 is not
known.

Sign-off of A0
--------------

A0's sign-off ran from 18:41 to 19:24 at ten cores (``signoff run signoff/fecrx.toml --record
--out build/signoff-full -j 10``), beside ``make b0`` at three threads and the probes above, with
the pending file of run 61. It ended SIGNOFF FAIL (22 checks passed; failed: drc, slack; open:
routing, antenna, lvs, clocks, electrical):

==============================  ==========================  ==========================
Sign-off                        Run 61 (A0)                 Run 62 (A0)
==============================  ==========================  ==========================
setup at ss                     -0.484 ns, 59 endpoints,    -0.738 ns, 18 endpoints,
                                16.55 ns                    2.953 ns, from u_egress.
                                                            count3_ones[0]
setup at tt                     +3.703 ns                   +3.386 ns
hold at ss / tt / ff            +0.149 / +0.048 / +0.045    +0.111 / +0.005 / -0.054
                                                            on 2 endpoints, rd_data[27]
                                                            to corrected_data[27]
port skew at ss                 0.308 ns                    0.448 ns (client_data[10])
clock slew at tt                305 ps, 41 pins             413 ps, 91 pins
slew, capacitance at ss         113, 67 pins                96, 49 pins
router's violations, shorts     236, 75                     368, 110
deck violations                 52                          58
LVS shorts                      20                          16
antenna nets                    1,244                       1,369
IR drop, power                  0.62%, 229.9 mW             1.16%, 235.4 mW
==============================  ==========================  ==========================

None of the 368 faults of the router's checker lies within the list RAM's corners (x 1,600 to
1,700 um, y 1,650 to 1,760 and 2,050 to 2,160 um). The first short is _004732_ to
scan_en_leaf_0_net on met1 at (944.79, 997.01) um, the row channel's west mouth; the deck's
markers lie there and at macro 0's south-east corner ((1,664.28, 45.56) um, m1.7), with m1.2
pairs at (1,154.5 to 1,157.5, 2,109.6) and (2,203.3, 1,617.2) um, and one m4.2 at macro 4's top
edge (1,913.76, 980.67) um. The first LVS short joins VPWR with net766 and _004802_. The hold miss
is new: rd_data[27], a net that the route check repaired as a detour (2,520 um for 385 um), now
reaches u_egress.corrected_data[27] 0.054 ns early at ff; the route check's own timing read the
same -0.054 ns at the fast corner and does not stop on hold. The drc and slack checks also failed
on the pending row fecrx:drc:rule/m4.1, under which nothing fails any more.

The sign-off's ``--record`` wrote run 62's A0 figures into runs/signoff.csv; that file was put
back to run 61's figures, since run 61 stays the layout of record (below).

The macro deck
--------------

``make macro-drc`` (two jobs) on run 62's A0 GDS read 15 markers within 5 um of the SRAMs against
run 61's 19, none at the list RAM and no m4.1: 13 at frame-buffer macro 3's north-west corner (the
row channel's mouth: m1.2 5, m2.2 3, m2.7 2 and m1.7 among them), one m1.7 at macro 0's south-east
corner (1,664.28, 45.56) um and one m4.2 at macro 4's top edge (1,913.76, 980.68) um. The check
failed on its pending rows macro_drc.m3.2 and macro_drc.m4.1, under which nothing breaks.

B0
--

``make b0`` at three threads on run 62's final database rewired the spares and routed the ECO's
nets, and B0's route check then failed: u_regs.status_read_select ran 275.8 um against 45.8 um in
A0, over the slew and capacitance limits (driver slack +3.747 ns), and the build removed B0's
database and GDS, as it is written to. B0's flow has no repair of a detour (A0's route check has
one); B0's views, its sign-off, its macro deck check and the base-layer comparison were not run.

Decision
--------

Run 62 does not replace run 61 as the layout of record: it has no B0, and of the figures that the
repairs must not worsen, A0's router faults (368 against 236), shorts (110 against 75), deck
violations (58 against 52) and antenna nets (1,369 against 1,244) rose, and a hold miss at ff
appeared, while the LVS shorts (16 against 20), the macro deck markers (15 against 19) and the
slew and capacitance misses fell. signoff/pending stays keyed to run 61.

Not done
--------

The cause of the larger overflow over the stack and of the faults at the two stack corners was
not found, and no second layout was made. B0's flow has no repair for a detour of the ECO's route,
so B0 cannot yet be built on a layout whose ECO route detours like run 62's. The hold miss at ff
on rd_data[27] was not repaired, since run 62 is not kept. ``make ci`` passed on this machine at
commit 0757bf5 (four threads, build folder holding run 62's stages through global placement, not
a clean clone).
