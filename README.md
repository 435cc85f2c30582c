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

![fecrx after detailed routing: the 3 x 3 frame-buffer stack against the south and east edges, the list RAM against the north edge beside the keep-out at the north-east corner](runs/r32_final.png)

*The routed design of run 32 (commit c55f4bb), supplies hidden: the logic fills the west strip
and the band above the stack, and the wires down the stack run in its two column channels.*

The specification is [doc/plan.rst](doc/plan.rst) (codes, units, schedule, memories, clocking,
floorplan), with [doc/interface.rst](doc/interface.rst) for the ports and registers and
[doc/design_review.rst](doc/design_review.rst) for the review findings and what covers them.

## Status

The design is not signed off, and the RTL is not frozen. The full design has been routed to GDS
four times (runs 29 to 32), and the whole sign-off run has judged runs 29, 31 and 32. Run 32 is
commit c55f4bb built from run 31's global placement in a clean checkout, with the finish stage of
a7c396b, and every miss of its sign-off run stands in signoff/pending with its figure. What
holds the design back is routing over the frame-buffer stack. Run 34 (commit e29fa75, from
synthesis) chains the stack's selects along each channel, holds the registers at the stack's
crossings where their wires leave a channel, and gives the stack's channels scan bands of their
own: global routing overflows by 3,248 tracks, against 8,236 in run 33 and 5,135 in run 32, and
detailed routing leaves 825 violations after ten passes (run 32: 2,182), but setup at global route is -4.293 ns on the write-back handshake and late gated clock branches
(runs/r34_stack_crossings.rst). Run 33 (commit 5384b71, the readout select registered in each
channel) was routed in detail with ten passes (3,323 violations left), and the timing ECO stage
repaired it on the flow's extraction, but the run was stopped in the ECO's own detailed route
(runs/r33_readout_registers.rst). Commits that no routed run has used yet: coarse delay cells at
axi_clk's root (84465e0), the write-back request held at the stack's west end (0e1170f) and the
ECO stage's DRT-1231 fix (fe8f17d), which run 33's ECO took as a file of its own. The figures
below name the run in [runs/](runs/README.rst) and the commit that gave them.

| Target | Specification | Measured | Status |
|---|---|---|---|
| Client throughput | at least 2.665 Gb/s | 2.666 Gb/s (bench workload, sign-off of run 32) | met |
| GFEC latency | at most 2,560 cycles | 2,048 cycles (bench, sign-off of run 32; also with 5384b71's readout registers) | met |
| EFEC latency | at most 4,592 cycles | 4,544 cycles (bench, sign-off of run 32; also with 5384b71) | met |
| Bench runs | all pass | 16 of 16 on the RTL, 12 of 12 on the synthesized netlist and 12 of 12 on the final netlist (sign-off of run 32; gatesim PASS, 24 of 24 items, when run again with the current pending list) | met |
| Line and branch coverage | at least 90% | coverage check passes (sign-off of run 32; 99.2% lines, 98.2% branches in run 31) | met |
| Mutants caught | 26 of 30, 14 of 20 in control | 100% of all, 90% in control (sign-off of run 32, and of 56fc205's selects alone) | met |
| Planned size | about 37,000 cells | 100,534 cells, 1.12 mm2 (run 16) | corrected in the plan (Size) |
| Size ceiling | 111,000 logic cells (1.5 x 74,000) | 100,534 cells at synthesis (run 16) | met at synthesis |
| Outline | 3:2, 6.9 to 7.1 mm2 | 3,240 x 2,160 um, 7.00 mm2, fixed in the floorplan script (run 16) | met |
| Starting utilization | 45% | 48.9% at the floorplan with 100 and 80 um channels in the stack (run 25); 44.8% with 60 um channels (run 16) | above the target: channels widened for routing |
| Keep-out | about 8%, north-east, nothing below met5 | 1,035 x 542 um, 8.01%, 80 um above the stack's top channel; empty after global placement (run 25) | met at placement |
| Pin sides | line west, client east, AXI north | all 205 pin shapes on their sides (run 16) | met |
| Spare groups | about 2%, within 100 um | 230 groups, 2.23% of the instances, farthest point 95.4 um, axi_clk's ten within 218 um of its registers (run 31) | met at placement |
| Setup at ss, 1.60 V, 100 C | WNS 0 at 12.003 ns with 360 ps uncertainty | -4.075 ns, TNS -140.2 ns, 163 endpoints at sign-off, the frame buffer's read select across the stack (run 32); run 33 routed, flow extraction: -1.692 ns before and -0.784 ns after the timing ECO (write-back counts); run 34 at global route: -4.293 ns (write-back handshake) | open |
| Hold at ff | no violation | -0.325 ns at ff, -0.476 ns at tt, -0.739 ns at ss at sign-off (run 32); run 33 routed, flow extraction: -0.572 ns before and +0.050 ns after the timing ECO, not judged by sign-off | open |
| Clock tree | port registers within 500 ps of the mean, clock slew at most 150 ps | port skew 0.765 ns (client_data[0], 35 of 83 port registers over), clock slew 213 ps at tt (client_data[17]) (run 32); run 31: 0.880 ns, 189 ps, axi_clk mean arrival 6.664 ns against 6.847 ns for core_clk at ss | open |
| Equivalence, structure, crossings, gate simulation | sign-off checks pass | structure, crossings, equiv (6 of 6) and gatesim (24 of 24) PASS on run 32; equiv and gatesim from `signoff run --only equiv,rtl,gatesim,power,ir` on run 32's build with the current pending list | met on run 32 |
| RTL against netlist | sign-off's rtl check | PASS, 6 of 6 items (the same run on run 32's build) | met on run 32 |
| Scan | 16 chains, axi_clk flops alone | 14 chains of 1,703 flops, one of 1,702 and one of 161, all shift in simulation (run 32) | met at placement |
| No unknown control output after reset | four-state simulation | none in 392 cycles on the synthesized netlist (run 32) | met |
| Signals on met1 to met4 | global route without overflow | 3,248 tracks over, 2,132 where a macro leaves no track (run 34); 5,135 (run 32); 8,236 (run 33) | open: routing |
| Static IR drop | at most 3% per rail | 9.25 mV (0.51%) on VPWR, 9.19 mV (0.51%) on VGND, met5 straps fed at the block's edges, 222.4 mW from the bench workload (sign-off of run 32; power PASS 4 of 4 and ir PASS 2 of 2 in the same run) | met on run 32 |
| DRC, LVS, antennas | clean | 2,182 routing violations after ten passes, 1,962 DRC by the deck (no met3 minimum-area item), 4 LVS shorts, 1,078 antenna nets (run 32); run 33: 3,323 and run 34: 825 routing violations after ten passes; run 31: 4,322 DRC, 2,996 of them met3 minimum area from patches dropped by the finish stage (fixed in a7c396b) | open |
| B0 stepping | two metal-only ECOs | 12 of 12 B0 bench runs on the RTL; base-layer comparison and its cases; on run 31's routed database the ECO wired the two changes with 22 and 10 spare gates; after DRT-1231 the router's retry worked the whole design again and was stopped after 2 h 34 min (92c9213) | open |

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
base-layer comparison's cases. It passed in 59 minutes at commit fe8f17d (clean clone, empty
HOME, four threads, beside runs 33 and 34); later commits change only run records and the
README.

`make base-layer-check` compares the B0 GDS (build/b0/flow/final.gds) with A0's (build/flow/final.gds),
flattened, on every layer through li1 that the PDK's KLayout layer table names, and fails on any
difference or a missing file. Its cases (`make base-layer-cases`) are small layouts of the kit's
cells built at test time. An identical copy, one at half the database unit and one with added
metal and vias must pass. A moved or added cell, a missing npc layer, an added li1 label, a file
without the top cell and a truncated file must not. On an unrouted A0 GDS of the full die (commit
daba844) the comparison with itself passed in 72 s with a peak of 515 MiB resident, and with a
copy in which one flop was moved by one site it failed on 16 layers in 114 s with a peak of
593 MiB.

The flow goes on stage by stage: `make place`, `make cts`, `make grt`, `make route`, `make eco`
(the timing ECO on the routed database) and `make final`, each saving its database in build/flow
and redone only when its inputs change.
`make timing-reports STAGE=name`, `make clock-report STAGE=name` and `make image STAGE=name`
report a stage's database (`HEATMAP="Placement Density"` adds that heat map to the picture).
`make signoff` rebuilds the design to GDS, runs the whole sign-off and then the project's own
checks. The stages through the GDS have run on the full design (runs 29 to 32), but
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

- Routing over the frame-buffer stack. Run 34's global route overflows by 3,248 tracks, 2,132 of
  them where a macro leaves no track. What is left lies at the row channels' edges, round the
  list RAM and along the stack's west edge, with no group of nets standing out
  (runs/r34_stack_crossings.rst). Its detailed route left 825 violations after ten passes, about
  half of them round the list RAM.
- Setup: at global route of run 34 the write-back handshake (the row corrector's wb_address
  through the frame buffer's wb_ready and back to the corrector's counters) misses by 4.293 ns.
  Commit 0e1170f holds its registers at the stack's west end; not yet run. Run 33 after detailed
  routing, on the flow's extraction, missed by 1.692 ns on the write-back counts (ones_sum).
- Clock tree: core_clk registers at run 34's global route arrive from 6.905 to 10.352 ns at ss
  (mean 7.507 ns), 552 of them at 8.5 ns or later, nearly all on gated branches whose own subtree
  is deep. The tree stage adds delay cells only to early branches. Port skew and clock slew of
  run 32 (client_data) are not traced.
- Detailed routing leaves its violations where global routing overflows: 2,182 after ten passes
  in run 32, 3,323 in run 33, 825 in run 34. DRC and LVS by the decks have not judged run 34.
- Antennas: the route stage repairs them only on a route without violations (1,078 nets, run 32).
- Hold (-0.325 ns at ff, -0.739 ns at ss in run 32) is repaired by the timing ECO stage on the
  routed and extracted database. On run 33 it took hold from -0.572 to +0.050 ns and setup from
  -1.692 to -0.784 ns by sizing on the flow's extraction; the sign-off run has not judged it.
- The axi_clk tree: coarse delay cells at its root (84465e0) have not been run.
- Slew and capacitance: 360 pins over the slew limit at ss and 106 over the capacitance limit,
  the worst on the list RAM's read data (run 32).
- The B0 ECO's detailed route after DRT-1231 works the whole design again instead of the ECO's
  nets, so B0 has no routed database and no sign-off run.
- `make signoff` has not run as one command from a clean checkout, and the hand-off views have
  not been built for a routed run.
- Hold repair after the tree adds over 4,000 buffers (4,349 in run 31). In run 20, 2,941 of its
  3,978 sat ahead of a scan input, since adjacent flops on different branches of the tree differ
  in arrival.
- Two control mutants survive (signoff's mutants check passes at 90% in control, also at
  56fc205). wb3_valid stuck at 1 as the enable of wb_old_flip cannot be seen at the outputs, by
  reading the RTL: the row corrector uses wb_old_flip only in the cycle after wb3_valid, when it
  holds the same word either way. abort_tag inverted in the row syndrome's stop request has no
  test that catches it (runs/r13_cut_frames.rst argues that no port can see it).
- RTL freeze is not declared: the write-back handshake may still call for a register stage.
