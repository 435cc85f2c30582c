# Qujing-FECRX

Qujing-FECRX is the forward-error-correction receiver of a single-channel G.709 OTU1 framer. It
takes aligned OTU1 frames as 32-bit words at 83.31 MHz, keeps each frame in a ring of nine
512x32 SRAMs while it is decoded, and delivers the corrected frame to the ODU demapper a fixed
number of cycles later. In GFEC mode it decodes the standard RS(255,239) code (16 interleaved
codewords a row), and in EFEC mode a two-stage triple-error-correcting BCH code over GF(2^10)
whose parity fills the same FEC area. Software sets the mode and reads per-frame counts of
corrected ones, corrected zeros and uncorrectable codewords over AXI4-Lite. The block is one flat
level, `fecrx`, on sky130hd (sky130_fd_sc_hd with sky130_sram_macros), with a metal-only B0
stepping to follow.

![fecrx after global routing: the 3 x 3 frame-buffer stack against the south and east edges, the list RAM against the north edge beside the keep-out at the north-east corner, and the routing congestion](runs/r25_congestion.png)

*Routing congestion after global routing of commit de0b632 (run 25): the logic regions use a
little over half of met1 and met2, and most of the overflow left lies over the list RAM and the
keep-out beside it.*

The specification is [doc/plan.rst](doc/plan.rst) (codes, units, schedule, memories, clocking,
floorplan), with [doc/interface.rst](doc/interface.rst) for the ports and registers and
[doc/design_review.rst](doc/design_review.rst) for the review findings and what covers them.

## Status

The design is not signed off, and the RTL is not frozen. The full design has been built through
the clock tree and global routing with every unit of the plan. Global routing still overflows
(7,746 tracks in run 25, down from 58,981 in run 18), and a first detailed route of run 25 was
stopped after three of its passes with 40,202 violations, three quarters of them on met1. GDS and
the whole sign-off run are open (runs 14 to 28). The figures below name the run in
[runs/](runs/README.rst) and the commit that gave them.

| Target | Specification | Measured | Status |
|---|---|---|---|
| Client throughput | at least 2.665 Gb/s | 2.666 Gb/s (bench workload, commit 0c9ff83) | met |
| GFEC latency | at most 2,560 cycles | 2,048 cycles (bench, commit 0c9ff83) | met |
| EFEC latency | at most 4,592 cycles | 4,544 cycles (bench, commit 0c9ff83) | met |
| Bench runs | all pass | 12 of 12 (CI rehearsal, commit ebbd7e7) | met |
| Line and branch coverage | at least 90% | 99.2% lines, 98.2% branches (CI rehearsal, commit ebbd7e7) | met |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 (CI rehearsal, commit ebbd7e7) | met |
| Planned size | about 37,000 cells | 100,534 cells, 1.12 mm2 (run 16) | corrected in the plan (Size) |
| Size ceiling | 111,000 logic cells (1.5 x 74,000) | 100,534 cells at synthesis (run 16) | met at synthesis |
| Outline | 3:2, 6.9 to 7.1 mm2 | 3,240 x 2,160 um, 7.00 mm2, fixed in the floorplan script (run 16) | met |
| Starting utilization | 45% | 48.9% at the floorplan with 100 and 80 um channels in the stack (run 25); 44.8% with 60 um channels (run 16) | above the target: channels widened for routing |
| Keep-out | about 8%, north-east, nothing below met5 | 1,035 x 542 um, 8.01%, 80 um above the stack's top channel; empty after global placement (run 25) | met at placement |
| Pin sides | line west, client east, AXI north | all 205 pin shapes on their sides (run 16) | met |
| Spare groups | about 2%, within 100 um | 230 groups, 2.23% of the instances once the synthesis buffers are gone, farthest point 95.6 um (CI rehearsal, commit ebbd7e7) | met at placement |
| Setup at ss, 1.60 V, 100 C | WNS 0 at 12.003 ns with 360 ps uncertainty | -0.251 ns after the tree on placement parasitics, -6.042 ns on global-route parasitics without repair (run 25); +0.007 ns after the tree (run 16) | open |
| Hold at ff | no violation | +0.040 ns after the tree, placement parasitics (run 25) | open: routing |
| Clock tree | port registers within 500 ps of the mean | core_clk port registers 6.72 to 7.05 ns against a mean of 6.86 ns at ss, registers 6.19 to 7.46 ns, placement estimates (run 28, commit 1b9aa5b; 7.43 ns before late port registers were moved to other leaves, run 25) | met on placement estimates; open on the routed design |
| Equivalence, structure, crossings, gate simulation | sign-off checks pass | pass on run 12's tree netlist as a trial | open: final netlist |
| RTL against netlist | sign-off's rtl check | 7 of 7 items on run 14's placed netlist as a trial | open: final netlist |
| Scan | 16 chains, axi_clk flops alone | 14 chains of 1,703 flops, one of 1,702 and one of 161, all shift in simulation (run 16) | met at placement |
| No unknown control output after reset | four-state simulation | none on the synthesized netlist (run 16) | met |
| Signals on met1 to met4 | global route without overflow | 7,746 tracks over, 10.1 m of wire (run 25; run 18: 58,981 and 14.9 m) | open: routing |
| Static IR drop | at most 3% per rail | not yet measured | open |
| DRC, LVS, antennas | clean | detailed routing stopped after three passes at 40,202 violations (run 25); no GDS | open |
| B0 stepping | two metal-only ECOs | 12 of 12 B0 bench runs on the RTL; base-layer comparison and its cases; ECO stage with 22 and 10 spare gates passes equiv, rtl, frozen and structure on run 14's tree database, not yet run on a routed database | open |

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
| scripts/ | floorplan, spare-grid, scan-length and base-layer checks, and the ABC cell-cost Liberty writer |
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
base-layer comparison's cases. It passed in 34 minutes at commit ebbd7e7 (clean clone, empty
HOME, with a placement run beside it).

`make base-layer-check` compares the B0 GDS (build/b0/flow/final.gds) with A0's (build/flow/final.gds),
flattened, on every layer through li1 that the PDK's KLayout layer table names, and fails on any
difference or a missing file. Its cases (`make base-layer-cases`) are small layouts of the kit's
cells built at test time. An identical copy, one at half the database unit and one with added
metal and vias must pass. A moved or added cell, a missing npc layer, an added li1 label, a file
without the top cell and a truncated file must not. On an unrouted A0 GDS of the full die (commit
daba844) the comparison with itself passed in 72 s with a peak of 515 MiB resident, and with a
copy in which one flop was moved by one site it failed on 16 layers in 114 s with a peak of
593 MiB.

The flow goes on stage by stage: `make place`, `make cts`, `make grt`, `make route` and
`make final`, each saving its database in build/flow and redone only when its inputs change.
`make timing-reports STAGE=name`, `make clock-report STAGE=name` and `make image STAGE=name`
report a stage's database (`HEATMAP="Placement Density"` adds that heat map to the picture).
`make signoff` rebuilds the design to GDS, runs the whole sign-off and then the project's own
checks. Detailed routing has run on the full design only as far as three passes (run 25), and
the stages after it not at all. Each OpenROAD stage uses eight threads, or FECRX_THREADS where two
runs share the machine; the runs table's records say which.
`make handoff` builds the hand-off views of A0 and B0 in build/handoff: GDS, abstract LEF,
netlist, Liberty and SPEF at the slow, typical and fast corners (the kit's extraction rules for
each, one session a corner) and the SDC of each mode. `make congestion-probe STAGE=name` routes a
stage's database globally, for judging a placement.

`make b0-sources` puts the B0 RTL and testbench in build/b0 (the A0 sources with the patches of
eco/ applied) with their design file, and `signoff run signoff/fecrx_b0.toml --only design,bench`
runs the B0 bench on them. `make b0` also synthesizes the B0 RTL into build/b0/flow/synth.v, the
reference of the equivalence proof, and runs the ECO stage on build/flow/final.odb, which writes
the B0 database, netlist and GDS to build/b0/flow. `signoff run signoff/fecrx_b0.toml` then
judges B0.

## Open

- Global routing still overflows: 7,746 tracks at the flow's layer adjustments (run 25; run 22:
  20,418 with the higher met1 and met2 reserve). A tie cell for each load, the side-edge pins'
  cells at the macros' corners and 80 um between the stack and the keep-out took the overflow
  over the frame-buffer SRAMs from 3,122 to 646 tracks. What is left lies over the list RAM
  (3,293) and the keep-out beside it (2,498): both its ports' readers lie west of it, and its
  40 um channels to the north edge and the keep-out are dead ends. Turned upright (run 26) or
  given 80 um channels at the cost of the band above the stack (run 27) it routed worse (8,778
  and 10,406 tracks), and turned R270 its supply ring could not be reached from the met5 straps
  (runs/r24_first_route.rst). The band between it and the stack, where the readout and the
  list's readers meet, is what has to keep its height.
- Detailed routing of run 25 came down from 93,191 to 40,202 violations in three passes of about
  20 minutes and was stopped: three quarters are met1 shorts and spacing, after the met1 reserve
  of global routing was lowered from 0.45 to 0.30 (commit b6595c9). The reserve and the overflow
  have to be taken down together.
- The core_clk tree spreads its registers' arrivals over 1.27 ns at the slow corner (6.19 to
  7.46 ns, run 25). Four client-data registers on one late leaf ended 0.575 ns after the mean,
  where 500 ps is allowed; the tree stage now moves such port registers to a leaf near the mean,
  which left all within 0.195 ns of it (run 28). On global-route parasitics the clock network
  delays reached 11 ns (run 25), against 7.8 ns or less on the placement estimate, so both
  figures wait for the routed design.
- Setup on global-route parasitics: -6.042 ns in run 25 at u_egress.frame_ones[17], with no
  repair at that stage (it started at -8.449 ns in run 22 and had not finished after half an
  hour); the flow repairs on the routed and extracted database instead.
- Then detailed routing, GDS, the hand-off views (`make handoff`, written and tried only on an
  unrouted database) and the whole sign-off run (`make signoff`), hold at the fast corner on
  extracted parasitics, IR drop, DRC, LVS and antennas.
- Of 3,978 hold buffers after the tree of run 20 (4,357 in run 25), at least 2,941 sit ahead of a scan input,
  although the chains now link neighbours 19 um apart on average: adjacent flops on different
  branches of the tree differ in arrival.
- Gated clock branches that end up to 0.38 ns after the free registers (design review D9). After
  the tree of run 16 the worst path before repair is still a clock gate's enable (-0.989 ns);
  repair brings the design to +0.007 ns.
- The rtl check passed on run 14's placed netlist, but the B0 trial saw the A0 configuration's
  check fail on run 14's tree database (registers abort_word[1:0] and frame_solve_id[7] without a
  partner). It has to be run again on the final netlist.
- RTL freeze is not declared: the frame buffer was last changed for routing (commit 0c9ff83), and
  routing may call for more.
- The B0 stepping: the ECO stage has run only on run 14's tree database, without detailed
  routing, where the readout enable gates cost 0.015 ns of WNS on placement parasitics
  (runs/r14_b0_eco_trial.rst). Its routing, antenna repair and GDS, and B0's whole sign-off run,
  wait for the routed A0 database.
