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

![fecrx after detailed routing: the 3 x 3 frame-buffer stack against the south and east edges, the list RAM against the north edge beside the keep-out at the north-east corner](runs/r31_final.png)

*The routed design of run 31 (commit 718bc13), supplies hidden: the logic fills the west strip
and the band above the stack, and the wires down the stack run in its two column channels.*

The specification is [doc/plan.rst](doc/plan.rst) (codes, units, schedule, memories, clocking,
floorplan), with [doc/interface.rst](doc/interface.rst) for the ports and registers and
[doc/design_review.rst](doc/design_review.rst) for the review findings and what covers them.

## Status

The design is not signed off, and the RTL is not frozen. The full design has been routed to GDS
three times (runs 29, 30 and 31), and the whole sign-off run has judged runs 29 and 31. Run 31
was rebuilt from synthesis at commit 718bc13, with its finish stage run again at 2ed7a0e, and
every miss of its sign-off run stands in signoff/pending with its figure. What holds the design
back is routing over the middle of the frame-buffer stack, where the frame buffer's read and
write-back selects and the egress cross the macros, and a tree-stage fault that moved five
client-data registers onto a gated clock (fixed in commit 99a1d1d, not yet run). The figures
below name the run in [runs/](runs/README.rst) and the commit that gave them.

| Target | Specification | Measured | Status |
|---|---|---|---|
| Client throughput | at least 2.665 Gb/s | 2.666 Gb/s (bench workload, sign-off of run 31) | met |
| GFEC latency | at most 2,560 cycles | 2,048 cycles (bench, sign-off of run 31) | met |
| EFEC latency | at most 4,592 cycles | 4,544 cycles (bench, sign-off of run 31) | met |
| Bench runs | all pass | 16 of 16 on the RTL, 12 of 12 on the synthesized netlist, 0 of 12 on the final netlist (sign-off of run 31, five client-data registers on a gated clock) | open: gate level |
| Line and branch coverage | at least 90% | 99.2% lines, 98.2% branches (sign-off of run 31) | met |
| Mutants caught | 26 of 30, 14 of 20 in control | 100% of all, 90% in control (sign-off of run 31) | met |
| Planned size | about 37,000 cells | 100,534 cells, 1.12 mm2 (run 16) | corrected in the plan (Size) |
| Size ceiling | 111,000 logic cells (1.5 x 74,000) | 100,534 cells at synthesis (run 16) | met at synthesis |
| Outline | 3:2, 6.9 to 7.1 mm2 | 3,240 x 2,160 um, 7.00 mm2, fixed in the floorplan script (run 16) | met |
| Starting utilization | 45% | 48.9% at the floorplan with 100 and 80 um channels in the stack (run 25); 44.8% with 60 um channels (run 16) | above the target: channels widened for routing |
| Keep-out | about 8%, north-east, nothing below met5 | 1,035 x 542 um, 8.01%, 80 um above the stack's top channel; empty after global placement (run 25) | met at placement |
| Pin sides | line west, client east, AXI north | all 205 pin shapes on their sides (run 16) | met |
| Spare groups | about 2%, within 100 um | 230 groups, 2.23% of the instances, farthest point 95.4 um, axi_clk's ten within 218 um of its registers (run 31) | met at placement |
| Setup at ss, 1.60 V, 100 C | WNS 0 at 12.003 ns with 360 ps uncertainty | -3.926 ns, TNS -141.3 ns at sign-off, extracted, the frame buffer's read select across the stack (run 31); -8.301 ns (run 29) | open |
| Hold at ff | no violation | -0.354 ns at ff and -0.848 ns at ss at sign-off (run 31); -1.702 ns at ff (run 29) | open |
| Clock tree | port registers within 500 ps of the mean, clock slew at most 150 ps | port skew 0.880 ns (client_data[21] on a gated leaf), clock slew 189 ps at tt, axi_clk mean arrival 6.664 ns against 6.847 ns for core_clk at ss (run 31); run 29: 0.875 ns, 816 ps, 11.955 ns against 6.987 ns | open |
| Equivalence, structure, crossings, gate simulation | sign-off checks pass | structure and crossings pass; equiv finds five client-data registers changed and gate simulation fails on the final netlist (run 31, fixed in commit 99a1d1d, not yet run); all passed on run 29 | open |
| RTL against netlist | sign-off's rtl check | 5 of 6 items, the same five registers (run 31); frame_solve_id[7] no longer differs | open |
| Scan | 16 chains, axi_clk flops alone | 14 chains of 1,703 flops, one of 1,702 and one of 161, all shift in simulation (run 31) | met at placement |
| No unknown control output after reset | four-state simulation | none in 392 cycles on the synthesized netlist (run 31) | met |
| Signals on met1 to met4 | global route without overflow | 5,125 tracks over, 10.29 m of wire, 4,072 of them over the SRAMs (run 31); 5,348 (run 30) | open: routing |
| Static IR drop | at most 3% per rail | 0.58% on VPWR, 0.53% on VGND, met5 straps fed at the block's edges (run 29); not measured on run 31 (no workload activity) | met on run 29 |
| DRC, LVS, antennas | clean | 2,409 routing violations after ten passes, 4,322 DRC (2,996 of them met3 minimum area), 3 LVS shorts, 1,081 antenna nets (run 31) | open |
| B0 stepping | two metal-only ECOs | 12 of 12 B0 bench runs on the RTL; base-layer comparison and its cases; on run 31's routed database the ECO wired the two changes with 22 and 10 spare gates and stopped in detailed routing (DRT-1231 on an untouched net) | open |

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
base-layer comparison's cases. It passed in 31 minutes at commit 07fef3d (clean clone, empty
HOME, eight threads).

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
checks. The stages through the GDS have run on the full design (runs 29 to 31), but
`make signoff` has not run as one command from a clean checkout. Each OpenROAD stage uses eight threads, or FECRX_THREADS where two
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

- The tree stage moved five client-data registers onto a leaf behind a clock gate (run 31), which
  broke equivalence, the gate-level bench, power and IR drop, and gave the worst port skew
  (0.880 ns). Commit 99a1d1d takes only ungated leaves; it needs a run from the tree stage on.
- Routing over the frame-buffer stack. Global routing overflows by 5,125 tracks (run 31), four
  fifths of them over the SRAMs themselves. The frame buffer's read select of macros 6 to 8 runs
  down the stack to rd_data in the channel between rows 0 and 1 (the worst setup path, -3.926 ns),
  the write-back select of macros 0 to 2 runs up it, and the egress follows rd_data into the
  stack's channels. The selects' last gate and register belong on the side of their loads, with
  one signal a bit across the stack, which needs a boundary in the frame buffer that synthesis
  keeps (runs/r31_rebuild.rst).
- Detailed routing leaves its violations where global routing overflows: 2,409 after ten passes
  (run 31). DRC and LVS by the decks fail in the same places, and also on 2,996 met3
  minimum-area shapes spread over the logic, whose cause has not been traced.
- Antennas: the route stage repairs them only on a route without violations (1,081 nets, run 31).
- Hold (-0.354 ns at ff) and setup have not been repaired on extracted parasitics. The timing ECO
  stage (`make eco`) has not run on a routed database.
- The axi_clk tree is balanced by a chain of 24 fine delay cells at its root, the loop's limit.
- Slew and capacitance: 382 pins over the slew limit at ss and 108 over the capacitance limit,
  the worst on the list RAM's read data (run 31).
- The B0 ECO on the routed database stopped in detailed routing at DRT-1231 on a net it had not
  touched (run 31), so B0 has no routed database and no sign-off run.
- `make signoff` has not run as one command from a clean checkout. Run 31 ran its stages from a
  clean checkout one by one, with the router capped at ten passes and without the hand-off views
  and the final clock report.
- Hold repair after the tree adds over 4,000 buffers (4,349 in run 31). In run 20, 2,941 of its
  3,978 sat ahead of a scan input, since adjacent flops on different branches of the tree differ
  in arrival.
- RTL freeze is not declared: the read and write-back selects of the frame buffer may need a
  change for routing.
