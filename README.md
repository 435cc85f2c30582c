# Qujing-FECRX

Qujing-FECRX is the forward-error-correction receiver of a single-channel G.709 OTU1 framer. It
takes aligned OTU1 frames as 32-bit words at 83.31 MHz, keeps each frame in a ring of nine
512x32 SRAMs while it is decoded, and delivers the corrected frame to the ODU demapper a fixed
number of cycles later. In GFEC mode it decodes the standard RS(255,239) code (16 interleaved
codewords a row), and in EFEC mode a two-stage triple-error-correcting BCH code over GF(2^10)
whose parity fills the same FEC area. Software sets the mode and reads per-frame counts of
corrected ones, corrected zeros and uncorrectable codewords over AXI4-Lite. The block is one flat
level, `fecrx`, on sky130hd (sky130_fd_sc_hd with sky130_sram_macros), in two steppings: A0, and
B0, a metal-only stepping built from A0's spare cells.

![fecrx after detailed routing: the 3 x 3 frame-buffer stack against the south and east edges, the list RAM against the north edge beside the keep-out at the north-east corner](runs/r48_final.png)

*A0 as routed in run 48 (commit c022eaf from a clean checkout), supplies hidden: the logic fills
the west strip and the band above the stack, and the wires down the stack run in its two column
channels.*

The specification is [doc/plan.rst](doc/plan.rst) (codes, units, schedule, memories, clocking,
floorplan), with [doc/interface.rst](doc/interface.rst) for the ports and registers,
[doc/integration.rst](doc/integration.rst) for the hand-off and
[doc/design_review.rst](doc/design_review.rst) for the review findings and what covers them.

## Status

Neither stepping is signed off. The RTL is frozen at commit 56fc205 (plan, RTL freeze): from
there on, an RTL change names the report, review finding or failing test that calls for it.

The RTL has since been repaired for five faults found in simulation, each with a bench case that
fails before the repair and passes after it, on A0 and on B0: a core reset of one or two cycles
counted phantom frame events, an AXI reset pulse that no axi_clk edge saw left CONTROL.MODE set,
a GFEC frame cut during the first words of a row's readout left a codeword of the next frame
uncorrected, one cut while its uncorrectable codewords were reported added one to the next frame's
UNCORRECTABLE, and a lone EFEC stage-one correction in bit lane 30 or 31 of row 3 was counted in the
next frame. The spare groups now reach the rows of the SRAM stack's channels (268 groups), and the
abstract LEF leaves the keep-out open below met5. On the repaired RTL the bench passes 16 of 16 on
A0 and on B0, coverage and mutants pass, and CI's checks through global placement pass (a clean
clone of commit c5b2689 with an empty HOME at three threads, 55 min beside a layout run).

The repaired design has not been laid out to the end. Run 50, its first layout, was stopped in the
first ECO round with 13,277 routing violations after eight passes, with most of its congestion in
the SRAM stack's channels (runs/r50_repaired_rtl.rst). The
figures of record below are therefore run 48's, from commit c022eaf, on the RTL before the repairs
and with 230 spare groups outside the stack; neither stepping of the repaired design has been
signed off.

Run 48 was a clone of commit c022eaf with an empty build folder running `make release` at twelve
threads: synthesis to GDS with the two-round ECO stage, A0's hand-off views, the floorplan script,
the four-state check, the scan shift through all 16 chains, the clock report, B0 with its views,
and the base-layer comparison, in 2 h 54 min. The two sign-off runs were made with --record on
the same build (runs/r48_clean_checkout_via_in_pin.rst). The release bars have not been applied.

A0's sign-off gave SIGNOFF OPEN with 22 checks passed: setup -6.897 ns at ss on 87 endpoints, one
hold endpoint 1.9 ps short at tt, 195 routing faults and 15 shorts, 49 violations by the deck, one
LVS short, 1,239 antenna nets, and the clock tree's port skew and slew. What holds that layout back
is the band under the list RAM, where global routing overflows by 2,124 tracks. B0's sign-off gave
SIGNOFF OPEN with 23 checks passed, on A0's misses with a few routing faults, shorts and slew pins
of its own; its frozen check, the equivalence of its ECO netlist with the patched RTL and the
base-layer comparison passed. Every miss of both steppings stands in signoff/pending with its
figure.

| Target | Specification | A0 (run 48, before the repairs) | B0 (run 48) | Status |
|---|---|---|---|---|
| Client throughput | at least 2.665 Gb/s | 2.666 Gb/s (bench workload) | 2.666 Gb/s | met |
| GFEC latency | at most 2,560 cycles | 2,048 cycles (bench) | 2,048 cycles | met |
| EFEC latency | at most 4,592 cycles | 4,544 cycles (bench) | 4,544 cycles | met |
| Bench runs | all pass | 16 of 16 on the repaired RTL (CI rehearsal of c5b2689); run 48: 24 of 24 gatesim items | 16 of 16 on the repaired B0 RTL (an `--only` run on the RTL of commit c5b2689, with a stand-in for the frozen table that only `make b0` writes); run 48: 24 of 24 gatesim items | met on the RTL; gate level not run since the repairs |
| Line and branch coverage | at least 90% | 99.0% lines, 98.2% branches on the repaired RTL | 99.0% lines, 98.2% branches on the repaired B0 RTL | met |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 17 of 20 in control (85%) on the repaired RTL | 30 of 30, 17 of 20 in control (85%) on the repaired B0 RTL | met |
| Planned size | about 37,000 cells | 100,765 cells at synthesis, 1.58 mm2 of cells after routing | A0's | corrected in the plan (Size) |
| Size ceiling | 111,000 logic cells (1.5 x 74,000) | 92,754 logic cells of 100,765 at synthesis | A0's cells | met |
| Outline | 3:2, 6.9 to 7.1 mm2 | 3,240 x 2,160 um, 7.00 mm2 | A0's outline (frozen) | met |
| Starting utilization | 45% | 47.3% at the floorplan (100 and 80 um channels in the stack) | A0's | above the target: channels widened for routing |
| Keep-out | about 8%, north-east, nothing below met5 | 1,035 x 542 um, 8.01%, no cell, row, pin or wire below met5 | A0's cells, pins and rows (frozen); the ECO's wires there not checked | met |
| Pin sides | line west, client east, AXI north | all 205 pin shapes on their sides | A0's pins (frozen) | met |
| Spare groups | about 2%, within 100 um | run 48: 230 groups outside the stack, whose channel rows were not counted; repaired design (run 50): 268 groups, 2.58% of the instances, farthest placeable point 100.9 um with the channels counted | 32 spare gates used of 1,840, in 15 groups (run 48) | open: 100.9 um, listed |
| Setup at ss, 1.60 V, 100 C | WNS 0 at 12.003 ns with 360 ps uncertainty | -6.897 ns, 87 endpoints, 173 ns in all, on the egress's count of ones | -6.897 ns, as A0 | open |
| Hold | no violation at any corner | -0.002 ns at tt on one endpoint; met at ss (+0.062) and ff (+0.047) | -0.002 ns at tt on A0's endpoint | open |
| Clock tree | port registers within 500 ps of the mean, clock slew at most 150 ps | port skew 0.574 ns at ss, clock slew 939 ps at tt (26 of 25,745 clock pins) | as A0 (tree unchanged) | open |
| Equivalence, structure, crossings, gate simulation | sign-off checks pass | equiv 6 of 6, structure 7 of 7, crossings 6 of 6, gatesim 24 of 24 | equiv 6 of 6 against the patched RTL, structure 7 of 7, crossings 6 of 6, gatesim 24 of 24 | met |
| RTL against netlist | sign-off's rtl check | PASS, 6 of 6 | PASS, 6 of 6 | met |
| Scan | 16 chains, axi_clk flops alone | 14 chains of 1,706 flops, one of 1,694 and one of 161, all shift in simulation | A0's chains | met |
| No unknown control output after reset | four-state simulation | none in 392 cycles on the synthesized netlist | not run on B0 | met on A0 |
| Signals on met1 to met4 | global route without overflow | 2,124 tracks over, 1,293 of the report's 1,910 in grid cells inside a macro | A0's | open: routing |
| Static IR drop | at most 3% per rail | 9.39 mV (0.52%), met5 straps fed at the block's edges, 223.7 mW from the bench workload | 9.39 mV (0.52%) | met |
| DRC, LVS, antennas | clean | 195 routing faults and 15 shorts, 49 by the deck, 1 LVS short and 239 wires at the list RAM's inner met1, 1,239 antenna nets | 213 routing faults and 25 shorts, 53 by the deck, 6 LVS shorts and A0's 239 wires, 1,241 antenna nets | open |
| Metal-only B0 | only met1 and above change | - | frozen check PASS; base layers PASS on all 27 layers through li1 | met |

The figures are from the sign-off runs of run 48 unless the row names another source: the floorplan
script, the four-state check and the scan shift ran in the same `make release`.
`signoff run --early` on the placed database passes its checks (lock, sdc, constrained,
exceptions, taps) in CI.

## Layout of the repository

| Path | Contents |
|---|---|
| rtl/ | SystemVerilog, one module a file; fecrx.sv is the top |
| tb/ | top-level testbench (twelve runs) and simulation models of the two SRAMs |
| model/ | Python reference model of both modes |
| tests/ | model tests, unit benches, the four-state and scan shift benches, and the checks' bad cases |
| constraints/ | SDC for the functional modes and scan shift |
| flow/ | Yosys and OpenROAD scripts, one file a stage, driven by the Makefile |
| scripts/ | floorplan, spare-grid, scan-length and base-layer checks, the ABC cell-cost Liberty writer, and the DEF hold and splice of the B0 route |
| eco/ | the B0 stepping's changes to the RTL and testbench, as patches to a copy |
| signoff/ | sign-off configurations of A0 and B0 and the specification's limits |
| doc/ | specification (plan), interface, integration notes, design review |
| runs/ | table of runs and a record of each run that decided something |

## Tools

The project needs Yosys with read_slang, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog,
KLayout, Python 3.11 with pytest and NumPy, the sky130A PDK in `$PDK_ROOT`, and the `signoff`
command, which is the project's sign-off. Only SIGNOFF PASS from `signoff` counts as signed off.

## Test

    make ci

runs the model's tests, `signoff run signoff/fecrx.toml --only lock,design,bench,coverage,mutants`,
the flow through global placement with its constraint, macro and supply checks, the floorplan
script and its bad cases, `signoff run --early` on the placed database, the four-state check of
the synthesized netlist and the scan shift through every chain, each with its bad case, and the
base-layer comparison's cases, the cases of the B0 routing script's splice (`make
b0-hold-cases`: it must stop on a routed net that has vias but no wires) and those of the
abstract's check (`make abstract-cases`: an obstruction and a pin inside the keep-out must fail).
The floorplan script takes a miss listed in signoff/pending under floorplan.NAME as open rather
than failed, and fails on such a row under which nothing misses. CI passed in 55 minutes on a
clean clone of commit c5b2689 with an empty HOME at three threads, beside a layout run; the commits after it change only documents and run records.

`make base-layer-check` compares the B0 GDS (build/b0/flow/final.gds) with A0's (build/flow/final.gds),
flattened, on every layer through li1 that the PDK's KLayout layer table names, and fails on any
difference or a missing file. Its cases (`make base-layer-cases`) are small layouts of the kit's
cells built at test time. An identical copy, one at half the database unit and one with added
metal and vias must pass. A moved or added cell, a missing npc layer, an added li1 label, a file
without the top cell and a truncated file must not. On an unrouted A0 GDS of the full die (commit
daba844) the comparison with itself passed in 72 s with a peak of 515 MiB resident, and with a
copy in which one flop was moved by one site it failed on 16 layers in 114 s with a peak of
593 MiB. On run 42's A0 and B0 GDS it failed on li1.drawing in 214 s (runs/r42_list_ram_nets_kept.rst),
and on run 48's it passed in 154 s.

The flow goes on stage by stage: `make place`, `make cts`, `make grt`, `make route`, `make eco`
(the timing ECO on the routed database) and `make final`, each saving its database in build/flow
and redone only when its inputs change.
`make timing-reports STAGE=name`, `make clock-report STAGE=name` and `make image STAGE=name`
report a stage's database (`HEATMAP="Placement Density"` adds that heat map to the picture).
`make signoff` rebuilds the design to GDS, runs the whole sign-off (recording its figures in
runs/signoff.csv) and then the project's own checks, and then builds B0 with its views, runs B0's
sign-off and compares the base layers. `make release` does the same with the release bars
(`signoff run --release`), which compare the figures with runs/signoff.csv, so it follows a
recorded run. From a clean checkout the flow part took 2 h 54 min at twelve threads, both
steppings with their views and checks (run 48), and each sign-off run takes about 40 to 60 minutes.
A sign-off run needs up to about 23 GB, so two cannot run side by side on a 48 GB machine. Each
OpenROAD stage uses eight threads, or FECRX_THREADS where two runs share the machine; the runs
table's records say which.
`make handoff` builds the hand-off views of A0 and B0 in build/handoff: GDS, abstract LEF,
netlist, Liberty and SPEF at the slow, typical and fast corners (the kit's extraction rules for
each, one session a corner) and the SDC of each mode, and holds each abstract to the keep-out
(scripts/check_abstract.py); both revisions' views were built by make in run 48 (not committed),
before the abstract's keep-out was opened, so no layout run has yet written the opened abstract of
a routed database. `make congestion-probe STAGE=name` routes a
stage's database globally, for judging a placement.

`make b0-sources` puts the B0 RTL and testbench in build/b0 (the A0 sources with the patches of
eco/ applied) with their design file, and `signoff run signoff/fecrx_b0.toml --only design,bench`
runs the B0 bench on them once build/b0/flow/frozen.toml, which `make b0` writes, exists; without
it the command stops with SIGNOFF ERROR. `make b0` also synthesizes the B0 RTL into build/b0/flow/synth.v, the
reference of the equivalence proof, and builds B0 from build/flow/final.odb: flow/eco_b0.tcl
wires the two changes from spare gates and writes the design with the nets that it touched
unrouted, scripts/b0_hold_nets.py turns every other routed net into a special net, so that the
router only avoids A0's wires, flow/eco_b0_route.tcl routes the touched nets there (via-in-pin on
li1), the splice puts their wiring back, and flow/eco_b0_finish.tcl checks that no cell was added
or moved and writes the B0 database, netlist and GDS to build/b0/flow. The same script lists the
nets whose li1 vias differ from A0's for the B0 sign-off's [frozen] table
(build/b0/flow/frozen.toml). `signoff run signoff/fecrx_b0.toml` then judges B0.

## Open

- The repaired design's layout. Run 50 routed it with 268 spare groups and was stopped in the first
  ECO round: global routing overflowed by 2,878 tracks (run 48: 2,124), 981 of them in the stack's
  channels and 992 over the frame-buffer macros, the route stage left 867 violations (508 in the
  stack), and the ECO's route stood at 13,277 after eight passes. A placement of the same RTL with
  run 48's 230 groups outside the stack (run 51) overflowed as much on its probe (1,920 tracks
  against run 50's 1,832), so the channel groups do not explain it; the rise from placement to the
  global-route stage, larger than in run 48, has not been traced (runs/r50_repaired_rtl.rst). B0
  on the repaired RTL, its ECO and both sign-off runs wait on that layout.
- Spare reach: 100.9 um against 100 at run 50's placement, listed as floorplan.spare_reach. The
  grid centres each group's span on its site, and the check measures the mean of the cells'
  centres, up to 7 um away.
- The rows of signoff/pending are keyed by whole checks (NAME:CHECK), so a new miss inside a listed
  check, such as hold at ff, would not fail the sign-off. They are to be keyed by the items that
  miss once a sign-off report of the repaired design exists; run 48's reports were not kept.
- Routing in the band under the list RAM (run 48, before the repairs). Global routing overflows by 2,124 tracks (runs 39, 40
  and 48), 1,293 of the 1,910 in its report in grid cells inside a macro, and the detailed router
  then shorts the nets that it sent over the list RAM against the macro's obstructions (run 48:
  195 routing faults, 15 shorts, 49 violations by the deck, 1 LVS short and 239 wires at the list
  RAM's inner met1). A count of run 47's guides, with the macros taken as fully blocked, puts the
  band's west mouth (x = 1,684 um) at about 133% of its horizontal tracks, and the corridor under
  the keep-out at 84 to 94%. About 400 of the 510 nets through that mouth belong to the GFEC
  corrector, whose registers straddle it (x = 1,295 to 2,115 um). The four nets with the most
  overflow inside a macro are the list RAM's port 1 read address: the GFEC address registers sit at
  the macro's west edge with the corrector, the address select at its south-east corner, and the
  pins at its east edge, so every bit crosses the macro. These figures come from scripts run on
  run 47's databases, not from a flow run.
- Setup: -6.897 ns at ss on 87 endpoints (run 48). The worst paths are the egress's counts of ones
  and zeros, whose registers are pulled between the client side below the keep-out and the AXI
  slave west of the list RAM (about 0.85 mm apart), through repeater nets that global routing
  detours round the band for 6 to 9 mm.
- Hold: -0.002 ns at tt on one endpoint (run 48, u_frame_buffer.wb3_flip[21] to macro 5's
  din0[21]). The ECO repairs hold at the slow and fast corners only, where the endpoint meets it.
- Floorplan trials judged at placement: the list RAM one tile lower (north channel 55.6 um)
  overflowed by 3,025 tracks on placement against 1,813 (run 41, not kept); a corridor of 130 um
  under the keep-out in place of 80 um overflowed by 6,954 (run 43, not kept: the list RAM moved
  west and the neck beside the keep-out's corner got narrower).
- Clock tree: port skew 0.574 ns against 0.5 and clock slew of 939 ps against 150 ps at tt on 26
  clock pins (run 48). The global-route stage's balancing is not kept on these guides, and 128
  clock nets stay over 0.25 ns at ss behind a clkbuf_16 on long wires.
- Slew and capacitance: 216 and 72 pins over at ss (run 48), mostly on the detoured nets.
- Antennas: 1,239 nets (run 48). The route and ECO stages repair them only on a route without
  violations, which no run has reached.
- B0's sign-off carries A0's misses and adds routing faults and slew pins of its own (run 48's
  B0), all listed in signoff/pending.
- The release bars (`signoff run --release`) have not been applied to either stepping. `make
  release` from run 48's clean checkout stopped in both sign-off runs, because the Makefile passed
  --release with --record, which the command refuses; both runs were then made with --record
  alone on the same build.
- Three control mutants survive (signoff's mutants check passes at 85% in control, on the
  repaired RTL). wb3_valid stuck at 1 as the enable of wb_old_flip cannot be seen at the outputs, by
  reading the RTL: the row corrector uses wb_old_flip only in the cycle after wb3_valid, when it
  holds the same word either way. abort_tag inverted in the row syndrome's stop request has no
  test that catches it (runs/r13_cut_frames.rst argues that no port can see it). Bit 2 of a
  codeword's fetch_index in the RS corrector, inverted at the flop's output, is written back
  inverted when the index holds, so it reads right an odd number of cycles after each write. Every
  write that leads to a fetch lands 7 cycles (an increment) or 3 cycles (a row prefetch) before it;
  only a row takeover with leftover fetches could fetch on an even count, and since the corrector
  drops a partly taken-over row on a cut no leftovers remain. A probe on the bench's twelve runs and
  33 extra cut-frame runs found no such fetch; the argument rests on that reading and those runs,
  not on a proof.
