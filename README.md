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

![fecrx after detailed routing: the 3 x 3 frame-buffer stack against the south and east edges, the list RAM against the north edge beside the keep-out at the north-east corner](runs/r61_final.png)

*A0 as routed in run 61, supplies hidden: the logic fills the west strip and the band above the
stack, the wires down the stack run in its two column channels, and no wire crosses a macro.*

The specification is [doc/plan.rst](doc/plan.rst) (codes, units, schedule, memories, clocking,
floorplan), with [doc/interface.rst](doc/interface.rst) for the ports and registers,
[doc/integration.rst](doc/integration.rst) for the hand-off and
[doc/design_review.rst](doc/design_review.rst) for the review findings and what covers them.

## Status

Neither stepping is signed off. The RTL is frozen at commit 56fc205 (plan, RTL freeze): from there
on, an RTL change names the report, review finding or failing test that calls for it. Six faults
found in simulation are repaired in the RTL, each with a bench case that fails before its repair,
on A0 and on B0; the last of them (commit 08eb147, a six-entry list queue in the RS corrector) is
the GFEC row-change fault: a codeword with 5 or 7 errors at a row's last degrees and any at the
next row's first degrees left that codeword's next row uncorrected and uncounted.

Run 61 is the layout of record of both steppings (runs/r61_routes_off_macros.rst), at the flow
files of commit d59ec3e: A0 from run 60's clock tree (commit 492a3c3's stages through CTS, the
same RTL and flow files) to GDS at twelve threads, with every global route kept off the SRAMs and
the keep-out and the port-register move at the clock balancing; B0 on its final database with
B0's route check; the hand-off views of both, each abstract checked against the keep-out; the
base-layer comparison (all 27 layers through li1 match); the macro deck check on both GDS; and both sign-offs with --record, each of which ends SIGNOFF FAIL.

The flow at head differs from run 61's in three places (commit 9d3182c), for the routing faults
at the list RAM and at the frame-buffer macros' pin edges: global placement no longer holds the
list RAM's north-edge pin cells at a point without rows, a soft blockage keeps global placement
out of the list RAM's 40 um west channel, and the power grid's met4 straps stop 6 um short of the
SRAMs' pin edges. Run 62 (runs/r62_list_ram_corners.rst) laid A0 out with that flow (commit
b37eb58) to GDS and signed it off with --record; B0's build on it stopped at B0's route check (a
detour of u_regs.status_read_select, 275.8 um for 45.8, over the slew and capacitance limits), so
run 62 has no B0 database, GDS, views or sign-off. Run 62 cleared both corners of the list RAM
(no router fault or macro deck marker there), and of run 61's twelve met4 faults at the stack's
top edges one is left (at macro 4), but its global route overflowed by 5,140 tracks against 3,340 and the router's faults
gathered at two other macro corners: the west mouth of the row channel between frame-buffer
macros 3 and 6, and macro 0's south-east corner. A0's sign-off of run 62 read 368 routing faults
by the router's checker and 110 shorts, 58 by the deck, 16 LVS shorts, 1,369 antenna nets,
setup -0.738 ns at ss, a hold miss of -0.054 ns at ff on 2 endpoints, and a clock slew of 413 ps
on 91 pins; the macro deck check read 15 markers. Run 62 therefore does not replace run 61: run
61 stays the last finished layout of both steppings and the source of every figure below and of
signoff/pending and runs/signoff.csv, and those figures do not describe the flow at head.

A0's sign-off passed 22 checks, among them rtl 6 of 6, equiv 6 of 6, gatesim 24 of 24, crossings
6 of 6 and the port skew (0.308 ns at ss, at u_rs_corrector.queue_entry[1343]), and meets hold at
every corner (+0.045 ns at ff) and setup at tt (+3.703 ns). It misses setup at ss by 0.484 ns on 59 endpoints (16.55 ns in
all; the RS solver's discrepancy chain, u_rs_solver.syndrome[15][6] to previous[18]), within the
6.816 ns stated for run 52. The other misses are the clock slew at tt (305 ps on 41 clock pins),
slew and capacitance limits (113 and 67 pins at ss), routing (236 violations by the router's
checker, 75 shorts), the deck (52), 20 LVS shorts and 1,244 antenna nets. No wire touches a
frame-buffer macro's inner metal any more, and the routing faults and the deck's markers lie along
the list RAM's west edge and at the top edges of four frame-buffer macros.

B0's sign-off passed 23 checks, among them frozen 6 of 6, equiv 6 of 6, rtl 6 of 6 and gatesim 24
of 24 against the patched RTL at head, crossings 6 of 6 and the port skew (0.312 ns at ss), and the
base layers match A0's. It meets hold at every corner (+0.045 ns at ff) and setup at tt (+3.702
ns), and misses setup at ss by A0's 0.484 ns on 59 endpoints, within the 6.816 ns stated for run 52.
It carries A0's other misses and adds one met1 short and two spacing faults where the ECO's nets
meet A0's wires (two of them at spare tie cells), one LVS short and two deck violations (not
located), six nets over the antenna ratio, 29 more clock pins over the clock slew limit at tt (not traced), and s_axi_wdata[4], an
unread input in A0 and so without an input buffer, which the ECO's spare mux now reads directly.
The macro deck check reads A0's 19 markers on B0's GDS. Every miss stands in signoff/pending under
the check and item that it fails, from run 61.

| Target | Specification | A0 (run 61) | B0 (run 61) | Status |
|---|---|---|---|---|
| Client throughput | at least 2.665 Gb/s | 2.666 Gb/s (bench workload) | 2.666 Gb/s | met |
| GFEC latency | at most 2,560 cycles | 2,048 cycles (bench) | 2,048 cycles | met |
| EFEC latency | at most 4,592 cycles | 4,544 cycles (bench) | 4,544 cycles | met |
| Bench runs | all pass | 16 of 16; gatesim 24 of 24 on the synthesized and final netlists | 16 of 16; gatesim 24 of 24 | met |
| Line and branch coverage | at least 90% | 99.0% lines, 98.2% branches | 99.0% lines, 98.2% branches | met |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 17 of 20 in control (85%) | 30 of 30, 17 of 20 in control (85%) | met |
| Planned size | about 37,000 cells | 102,798 cells at synthesis, 1.62 mm2 of cells after routing | A0's cells, with 22 spare gates rewired | corrected in the plan (Size) |
| Size ceiling | 111,000 logic cells (1.5 x 74,000) | 94,730 logic cells of 102,798 at synthesis | A0's | met |
| Outline | 3:2, 6.9 to 7.1 mm2 | 3,240 x 2,160 um, 7.00 mm2 | A0's outline (frozen) | met |
| Starting utilization | 45% | 48.4% at the floorplan (100 and 80 um channels in the stack; make ci-checks on run 62's global placement) | A0's | above the target: channels widened for routing |
| Keep-out | about 8%, north-east, nothing below met5 | 1,035 x 542 um, 8.01%; run 61's global routes are kept out of it; the abstract holds no pin or obstruction inside it (run 61, A0 and B0); no cell, row, pin or wire below met5 in run 55's final database (the floorplan script by hand, not repeated since) | A0's | met |
| Pin sides | line west, client east, AXI north | all 205 pin shapes on their sides | A0's pins (frozen) | met |
| Spare groups | about 2%, within 100 um | 268 groups, 2.58% of the instances at placement, in every row with the stack's channels; farthest placeable point 100.5 um | 22 spare gates of 2,144 used by the ECO | open: 100.5 um, listed |
| Setup at ss, 1.60 V, 100 C | WNS 0 at 12.003 ns with 360 ps uncertainty | -0.484 ns, 59 endpoints, 16.55 ns in all (u_rs_solver.syndrome[15][6] to previous[18]); +3.703 ns at tt | -0.484 ns, A0's 59 endpoints, 16.6 ns in all; +3.702 ns at tt | open: within the -6.816 ns stated for run 52 |
| Hold | no violation at any corner | +0.149 ns at ss, +0.048 at tt, +0.045 at ff | +0.147 ns at ss, +0.048 at tt, +0.045 at ff | met |
| Clock tree | port registers within 500 ps of the mean, clock slew at most 150 ps | port skew 0.308 ns at ss (u_rs_corrector.queue_entry[1343]); clock slew 305 ps at tt (41 of 26,334 clock pins) | port skew 0.312 ns at ss; clock slew 305 ps at tt (70 of 26,334 clock pins) | open: clock slew |
| Equivalence, structure | sign-off checks pass | equiv 6 of 6, structure 7 of 7, gatesim 24 of 24 | equiv 6 of 6 against the patched RTL, structure 7 of 7, gatesim 24 of 24 | met |
| Crossings | sign-off's crossings check | 6 of 6 | 6 of 6 | met |
| RTL against netlist | sign-off's rtl check | 6 of 6 | 6 of 6 against the patched RTL | met |
| Scan | 16 chains, axi_clk flops alone | 14 chains of 1,711 flops, one of 1,702 and one of 161, all shift in simulation (CI, commit d95c80f, netlist of global placement) | A0's chains | met |
| No unknown control output after reset | four-state simulation | none, on the synthesized netlist (CI) | not run on B0 | met on A0 |
| Signals on met1 to met4 | global route without overflow | 3,340 tracks over at the global route; no guide or wire over an SRAM or the keep-out | B0's routes kept off them too | open: overflow |
| Static IR drop | at most 3% per rail | 11.17 mV (0.62%), met5 straps fed at the block's edges, 229.9 mW from the bench workload | 11.18 mV (0.62%), 229.9 mW | met |
| DRC, LVS, antennas | clean | 236 routing faults by the router's checker and 75 shorts, 52 by the deck, 19 by the macro deck check within 5 um of the SRAMs, 20 LVS shorts, no wire at a macro's inner metal, 1,244 antenna nets | 239 routing faults and 76 shorts, 54 by the deck, A0's 19 by the macro deck check, 21 LVS shorts, no wire at a macro's inner metal, 1,250 antenna nets | open |
| Metal-only B0 | only met1 and above change | - | frozen check PASS (6 of 6); base layers PASS on all 27 layers through li1 against run 61's A0 | met |

The A0 and B0 figures are from run 61's sign-off runs and the macro deck check, unless the row
names another source. The scan shift and the four-state check are CI's, on the same RTL. `signoff
run --early` on the placed database passes its checks (lock, sdc, constrained, exceptions, taps)
in CI.

## Layout of the repository

| Path | Contents |
|---|---|
| rtl/ | SystemVerilog, one module a file; fecrx.sv is the top |
| tb/ | top-level testbench (twelve runs, and the row-change sweep's test) and simulation models of the two SRAMs |
| model/ | Python reference model of both modes |
| tests/ | model tests, unit benches, the four-state and scan shift benches, models of the kit cells that the RTL names for the row-change sweep, and the checks' bad cases |
| constraints/ | SDC for the functional modes and scan shift |
| flow/ | Yosys and OpenROAD scripts, one file a stage, driven by the Makefile |
| scripts/ | floorplan, spare-grid, scan-length and base-layer checks, the ABC cell-cost Liberty writer, the DEF hold and splice of the B0 route, a report of routed nets that detour (net_detours.py), the route check's decision (route_check.py), the guides round the SRAMs (macro_detours.py), the PDK's deck on the SRAMs' areas (macro_drc.py), and the GFEC row-change sweep (gfec_row_sweep.sh) |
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
b0-hold-cases`: it must stop on a routed net that has vias but no wires), those of the
abstract's check (`make abstract-cases`: an obstruction and a pin inside the keep-out must fail)
those of the route check (`make route-check-cases`, below) and those of the macro deck check
(`make macro-drc-cases`, below). Last it runs the GFEC row-change sweep (`make gfec-row-sweep`,
below).
The floorplan script takes a miss listed in signoff/pending under floorplan.NAME as open rather
than failed, and fails on such a row under which nothing misses. CI passed in 52 minutes on a
clean clone of commit de80587. With the sweep, `make ci` passed on a clean clone of commit b20f93c
in 94 minutes, at three OpenROAD threads and three sweep jobs beside a layout run. With the route
check's cases, `make ci` passed on a clean clone of commit 6fdc105 in 56 minutes at three threads
and three sweep jobs, beside run 59.

`make gfec-row-sweep` builds the top-level bench with Verilator outside the sign-off, on the A0 RTL
and on the B0 RTL (build/b0), each at LOCATORS 6 and 8 (a copy of the RTL with the parameter's
default changed, since the sign-off's bench may not override it), and runs the bench's
gfec_row_sweep test, which is not one of the twelve runs that design.json lists, at its 144 seeds
(scripts/gfec_row_sweep.sh). A seed gives every codeword k errors at a row's last degrees (1 to
8) and m at the next row's first degrees (0 to 8), at each row change within a frame and from row
3 into the next frame's row 0, in sixteen frames at every start cycle modulo 8. The script fails
unless every seed ends with BENCH PASS. On the RTL before commit 08eb147 it failed 32 of the 144
seeds at LOCATORS 6, every one with k of 5 or 7 and m of 1 or more (run 57,
runs/r57_row_change_sweep.rst); at commit a4e8c85 all four passed 144 of 144.

`make macro-drc` runs the PDK's KLayout deck (sky130A_mr.drc with its front-end, back-end and grid
rules) on the area of each SRAM in A0's GDS, 5 um round the macro, with the macro's own layout in
place and pin and fill shapes counted as metal (scripts/macro_drc.py); `make b0-macro-drc` does the
same on B0's. The sign-off's drc takes the kit's SRAMs as black boxes, so it cannot see a top-level
via or wire that breaks the kit's rules against a macro's inner shapes; this check stands in for
it there. Each broken rule fails unless signoff/pending lists it as macro_drc.RULE (B0:
macro_drc_b0.RULE), and such a row under which nothing breaks fails too. A marker that reaches
beyond the 5 um margin involves top-level shapes alone, which the sign-off's own deck run sees, and
is not counted. Both SRAMs alone, with their pin shapes as metal, give no marker (about 2 minutes
each). Its cases (`make macro-drc-cases`) are small layouts built at test time round a stand-in
macro cell: a top-level via 0.10 um from a macro via must fail via.2, a met2 pin shape 0.10 um from
the macro's met2 must fail m2.2, and met1 fill 0.05 um from its met1 must fail m1.2; a clean
layout and a spacing fault beyond the margin must pass, a listed fault must be open, a listed row
without a fault must fail, and a layout without a macro and a missing file must fail as unread.

`make base-layer-check` compares the B0 GDS (build/b0/flow/final.gds) with A0's (build/flow/final.gds),
flattened, on every layer through li1 that the PDK's KLayout layer table names, and fails on any
difference or a missing file. Its cases (`make base-layer-cases`) are small layouts of the kit's
cells built at test time. An identical copy, one at half the database unit and one with added
metal and vias must pass. A moved or added cell, a missing npc layer, an added li1 label, a file
without the top cell and a truncated file must not. On an unrouted A0 GDS of the full die (commit
daba844) the comparison with itself passed in 72 s with a peak of 515 MiB resident, and with a
copy in which one flop was moved by one site it failed on 16 layers in 114 s with a peak of
593 MiB. On run 42's A0 and B0 GDS it failed on li1.drawing in 214 s (runs/r42_list_ram_nets_kept.rst),
on run 48's it passed in 154 s, on run 52's in 336 s, and on run 55's in 389 s.

The flow goes on stage by stage: `make place`, `make cts`, `make grt`, `make route`, `make eco`
(the timing ECO on the routed database) and `make final`, each saving its database in build/flow
and redone only when its inputs change. The SRAMs' abstracts obstruct met1 to met4 over the whole
macro, and the global router counts a track there as overflow rather than as a wall, so where the
channels round a macro are full it sends a net across it. After every global route (the grt
stage's, the clock balancing's incremental routes, each ECO round's, the detour repair's and B0's)
each unrouted net whose guides reach more than 7.5 um into an SRAM or the keep-out gets new guides
along a tree of gcells round them (flow/macro_detours.tcl, scripts/macro_detours.py): horizontal
runs on met3, vertical runs on met4, a via stack at each pin, and a stage fails when a net still
crosses. The gcells along a macro's edge stay open, at a cost, for pin access. The ECO runs three rounds, each on an extraction of the
database that the round before wrote. Each round repairs in one session (flow/eco.tcl) and
routes in another (flow/eco_route.tcl); when the router stops on a pin without an access point, that
session destroys the cell's wires, writes the database and ends with code 3, and make starts a
fresh one, six sessions at most. The first two rounds' detailed routes stop after five passes and
the third round's after ten, as the route stage's does (from commit 77d2adc). `make check` then
times the third round's route on its own extraction before the finish (flow/route_check.tcl,
scripts/route_check.py): every net that the ECO rounds routed at least twice as long as the route
stage did and 200 um longer (a net that the route stage lacks: three times its pins' half
perimeter and 200 um) is a detour, and a detour whose driver fails setup at either corner, or
whose pins break a slew or capacitance limit, breaks timing. Those nets lose their wires and are
routed again inside the box of their pins, one gcell wider each way (flow/detour_repair.tcl, in
eco_route.tcl's sessions as eco4.odb), and the result is checked again; a detour that still breaks
timing stops the run. The finish reads the database that passed (checked.odb). B0's spliced
database is checked the same way against A0's final lengths, and a detour that breaks timing stops
B0's build and removes its database and GDS. `make route-check-cases` (in `make ci`) runs the
check's decision on nine small files in tests/cases/route_check: four detours that must fail, three
files cut short or unread that must fail as unparsed, and two that must pass.
`make timing-reports STAGE=name`, `make clock-report STAGE=name` and `make image STAGE=name`
report a stage's database, timing it on the stage's own extraction where the ECO wrote one
(`HEATMAP="Placement Density"` adds that heat map to the picture).
`make signoff` rebuilds the design to GDS, runs the whole sign-off (recording its figures in
runs/signoff.csv) and then the project's own checks, and then builds B0 with its views, runs B0's
sign-off and compares the base layers. `make release` does the same with the release bars
(`signoff run --release`), which compare the figures with runs/signoff.csv, so it follows a
recorded run. From a clean checkout the flow part took 2 h 54 min at twelve threads, both
steppings with their views and checks (run 48). Run 55 at twelve threads took 2 h 02 min in
detailed routing, 1 h 36 min for the first ECO round and 1 h 36 min for the second with the
finish; B0 took 27 minutes at three threads. Each sign-off run takes about 40 to 90 minutes
(run 55: 85 for A0 and 90 for B0, each beside other jobs). Run 59 took 4 h 34 min from an empty build
folder to GDS at twelve threads (1 h 14 min in detailed routing, 2 h 15 min for the three ECO
rounds, the route check and its repair), B0 26 minutes at three threads, and A0's sign-off 55
minutes at twelve cores (-j 12). Run 61 took 2 h 53 min at twelve threads from the clock tree to GDS (53 minutes
in detailed routing), and A0's sign-off 50 minutes at twelve cores. Run 62 took 3 h 32 min from an
empty build folder to GDS at twelve threads (47 minutes in detailed routing), and A0's sign-off 43
minutes at ten cores.
A sign-off run needs up to about 23 GB, so two cannot run side by side on a 48 GB machine. Each
OpenROAD stage uses eight threads, or FECRX_THREADS where two runs share the machine; the runs
table's records say which.
`make handoff` builds the hand-off views of A0 and B0 in build/handoff: GDS, abstract LEF,
netlist, Liberty and SPEF at the slow, typical and fast corners (the kit's extraction rules for
each, one session a corner) and the SDC of each mode, and holds each abstract to the keep-out
(scripts/check_abstract.py); run 61 built both steppings' views (not committed), and each
abstract passed that check. `make congestion-probe STAGE=name` routes a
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

- Setup at ss: A0 misses by 0.484 ns on 59 endpoints (run 61), on the RS solver's discrepancy
  chain (u_rs_solver.syndrome[15][6] to previous[18]); B0's sign-off of run 61 misses by the same 0.484 ns. Both are within
  the 6.816 ns stated for run 52. The ECO rounds' incremental
  global routes still detour some nets they touch (run 61: u_rs_corrector.lane_fix[13] at 8,424 um
  for 741 um at the route stage, round the list RAM's north side, and decoded_macro[3] and
  decoded_row[4] to [7] at the west mouth of the row channel between macros 3 and 6); the route
  check repairs those that break timing before the finish, and the earlier rounds repair on their
  extraction. Why the incremental router takes such routes has not been traced
  (runs/r56_third_eco_round.rst).
- Routing faults at the list RAM's west edge and at the stack's top edges. Since run 61 no guide
  or wire crosses an SRAM or the keep-out, but global routing still ends with 3,340 tracks of
  overflow, and the faults that are left gather where the channels are tight: 236 routing faults by
  the router's checker and 75 shorts, 52 violations by the deck, 19 markers of the macro deck check
  and 20 LVS shorts at run 61's sign-off, most of them along the list RAM's west edge (x 1,654 to
  1,685 um, at its north-west and south-west corners) and in met4 within 4 um of the top edges of
  frame-buffer macros 3, 4, 6 and 7. The LVS shorts are the router's: the first joins VPWR,
  u_list_ram.port0_data[13] and net3149, which the router's checker shorts to VPWR on met1 at
  (1682.91, 2113.27) um, at the list RAM's north-west corner. The met4 pair
  at (1212.5, 1501.2) um, 3 um above macro 6, has stood since run 59. The macro detours also
  lengthen the nets that they move (84 nets, 76.6 mm of met3 and met4 on run 60's global route,
  the longest a clock leaf at 2.7 mm), and the clock balancing does not see that length, since it
  measures the router's own routes.
  The flow at head (run 62) clears the list RAM's corners but not the faults: its global route
  overflows by 5,140 tracks, most of it over the frame-buffer macros and in the stack's channels,
  and the router's faults gather at the west mouth of the row channel between frame-buffer macros
  3 and 6 and at macro 0's south-east corner. A trial without the soft blockage over the list
  RAM's west channel overflowed by 6,022 tracks at its global route (run 62's record), so that
  blockage alone does not account for it; what raised the overflow over the stack has not been
  traced.
- B0 on run 62's A0 stops at B0's route check (u_regs.status_read_select, 275.8 um for 45.8 um, over
  the slew and capacitance limits): B0's flow has no repair of a detour of the ECO's route.
- Clock tree: clock slew of 305 ps against 150 at tt on 41 clock pins (run 61).
- Slew and capacitance: 113 and 67 pins over at ss (run 61).
- Antennas: 1,244 nets (run 61). The route and ECO stages repair them only on a route without
  violations, which no run has reached.
- B0 (run 61) carries A0's misses. Its own are one met1 short (net4238 against
  u_rs_corrector.codeword_solved_count[27] at (1932.23, 1602.93) um) and two spacing faults at
  spare tie cells where the ECO's nets meet A0's wires, one more LVS short and two more deck
  violations, six more nets over the antenna ratio, 29 more clock pins over the slew limit at tt
  (not traced), and s_axi_wdata[4], an unread input in A0 and so without an input buffer, which the
  ECO's spare mux now reads directly. All are listed in signoff/pending.
- Spare reach: 100.5 um against 100 at run 55's placement, listed as floorplan.spare_reach. The
  grid centres each group's span on its site, and the check measures the mean of the cells'
  centres, up to 7 um away.
- ECO routing: in run 52's first round the router stopped three times on a RESET_B pin without an
  access point (DRT-1231), on cells that the repair had not touched, the same pins as in run 50;
  run 55's rounds did not stop. Why those pins lost their access points has not been traced.
- Floorplan trials judged at placement: the list RAM one tile lower (north channel 55.6 um)
  overflowed by 3,025 tracks on placement against 1,813 (run 41, not kept); a corridor of 130 um
  under the keep-out in place of 80 um overflowed by 6,954 (run 43, not kept: the list RAM moved
  west and the neck beside the keep-out's corner got narrower).
- The release bars (`signoff run --release`) have not been applied to either stepping.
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
  not on a proof. The reading and the probe were of the RTL before the six-entry queue (commit
  08eb147), which leaves the slot period and the fetch latency as they were; they have not been
  repeated on it. The queue's change had also let a fourth control mutant survive (locator 5's
  write address moving while its write waits); gfec_burst gained a frame that catches it
  (runs/r57_row_change_sweep.rst).
