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

![fecrx after detailed routing: the 3 x 3 frame-buffer stack against the south and east edges, the list RAM against the north edge beside the keep-out at the north-east corner](runs/r34_final.png)

*The routed design of run 34 (commit e29fa75, with the ECO stage of fe8f17d), supplies hidden:
the logic fills the west strip and the band above the stack, and the wires down the stack run in
its two column channels.*

The specification is [doc/plan.rst](doc/plan.rst) (codes, units, schedule, memories, clocking,
floorplan), with [doc/interface.rst](doc/interface.rst) for the ports and registers and
[doc/design_review.rst](doc/design_review.rst) for the review findings and what covers them.

## Status

The design is not signed off. The RTL is frozen at commit 56fc205 (plan, RTL freeze): from there
on, an RTL change names the report, review finding or failing test that calls for it. The full design has been routed to GDS
five times (runs 29 to 32 and 34), and the whole sign-off run has judged runs 29, 31, 32 and 34.
Run 34 is commit e29fa75 from synthesis, with the ECO stage's flow/eco.tcl of fe8f17d; every miss
of its sign-off run stands in signoff/pending with its figure (runs/r34_stack_crossings.rst):
22 checks pass, and routing (735 violations), drc (617), lvs, antenna, slack (setup -2.274 ns on
the write-back handshake), clocks and electrical are open. A0's hand-off views have been built
from run 34's final database.

Run 39 (this session's, runs/r39_balancing_kept_or_not.rst) is run 34's synthesis and floorplan
with the write-back request held at the stack's west end (0e1170f), through global route at
a53edca and bd42ca0 and detailed route at d02bebe: tree stage -0.164 ns, global-route overflow
2,124 tracks against run 34's 3,248, and 560 routing violations after ten passes against 825.
Its ECO, finish and sign-off have not run, so the sign-off figures below are still run 34's.

What holds the design back is routing in and round the frame-buffer stack and the list RAM, and
clock nets that global routing detours in the stack's channels, which leave gated branches up to
2.9 ns late. The global-route stage now balances the clock branches again on the guides (commits
306b0c4 to 6caf710): on run 34's guides that took setup from -4.293 to about -2.1 ns. Run 36
(commit 6caf710, from the floorplan, with the write-back request held at the stack's west end,
0e1170f, and the list RAM unmirrored, f81e57f) overflowed by 5,986 tracks at global route against
3,248, missed setup by 7.975 ns, and the balancing did not converge on its guides
(runs/r36_clock_on_guides.rst). The list RAM is mirrored again (954a83c). The figures below name
the run in [runs/](runs/README.rst) and the commit that gave them.

| Target | Specification | Measured | Status |
|---|---|---|---|
| Client throughput | at least 2.665 Gb/s | 2.666 Gb/s (bench workload, sign-off of run 34) | met |
| GFEC latency | at most 2,560 cycles | 2,048 cycles (bench, sign-off of run 34) | met |
| EFEC latency | at most 4,592 cycles | 4,544 cycles (bench, sign-off of run 34) | met |
| Bench runs | all pass | 16 of 16 on the RTL and 24 of 24 gatesim items on the synthesized and final netlists (sign-off of run 34) | met |
| Line and branch coverage | at least 90% | 99.2% lines, 98.2% branches (sign-off of run 34) | met |
| Mutants caught | 26 of 30, 14 of 20 in control | 100% of all, 90% in control (sign-off of run 34) | met |
| Planned size | about 37,000 cells | 100,534 cells, 1.12 mm2 (run 16) | corrected in the plan (Size) |
| Size ceiling | 111,000 logic cells (1.5 x 74,000) | 100,534 cells at synthesis (run 16) | met at synthesis |
| Outline | 3:2, 6.9 to 7.1 mm2 | 3,240 x 2,160 um, 7.00 mm2, fixed in the floorplan script (run 16) | met |
| Starting utilization | 45% | 48.9% at the floorplan with 100 and 80 um channels in the stack (run 25); 44.8% with 60 um channels (run 16) | above the target: channels widened for routing |
| Keep-out | about 8%, north-east, nothing below met5 | 1,035 x 542 um, 8.01%, 80 um above the stack's top channel; empty after global placement (run 25) | met at placement |
| Pin sides | line west, client east, AXI north | all 205 pin shapes on their sides (run 16) | met |
| Spare groups | about 2%, within 100 um | 230 groups, 2.22% of the instances, farthest point 95.8 um (run 34's final database); axi_clk's ten within 218 um of its registers (run 31) | met after routing |
| Setup at ss, 1.60 V, 100 C | WNS 0 at 12.003 ns with 360 ps uncertainty | -2.274 ns, 104 endpoints, 53.1 ns in all, on the write-back handshake (wb_address to discard), sign-off of run 34; run 32: -4.075 ns | open |
| Hold at ff | no violation | -0.287 ns at ff, -0.531 ns at tt, -0.566 ns at ss, on scan paths into the write-back registers (sign-off of run 34) | open |
| Clock tree | port registers within 500 ps of the mean, clock slew at most 150 ps | port skew 1.512 ns at ss (client_data[0], 5 of 83 port registers over), clock slew 3,965 ps at tt (row_address[2], 165 of 25,745 clock pins), on clock nets detoured by global routing (sign-off of run 34); run 32: 0.765 ns, 213 ps | open |
| Equivalence, structure, crossings, gate simulation | sign-off checks pass | equiv 6 of 6, structure 7 of 7, crossings 6 of 6, gatesim 24 of 24 (sign-off of run 34) | met on run 34 |
| RTL against netlist | sign-off's rtl check | PASS, 6 of 6 items (sign-off of run 34) | met on run 34 |
| Scan | 16 chains, axi_clk flops alone | 14 chains of 1,706 flops, one of 1,694 and one of 161, all shift in simulation (run 34's final database) | met at placement |
| No unknown control output after reset | four-state simulation | none in 392 cycles on the synthesized netlist (run 34) | met |
| Signals on met1 to met4 | global route without overflow | 2,124 tracks over (run 39, a53edca); 3,248, 2,132 where a macro leaves no track (run 34) | open: routing |
| Static IR drop | at most 3% per rail | 17.2 mV (0.96%), met5 straps fed at the block's edges, 226.8 mW from the bench workload (sign-off of run 34; power 4 of 4 and ir 2 of 2 pass) | met on run 34 |
| DRC, LVS, antennas | clean | 735 routing violations (601 shorts), 617 by the deck (m2.2 353, m1.2 184), 7 LVS shorts and 2,544 wires at the SRAMs' inner met1, 1,200 antenna nets (sign-off of run 34); run 32: 2,182, 1,962, 4 shorts, 1,078 | open |
| B0 stepping | two metal-only ECOs | 12 of 12 B0 bench runs on the RTL; base-layer comparison and its cases; on run 34's routed database the ECO wired the two changes with 22 and 10 spare gates and routed with 433 violations after twenty passes; its jumper round over A0's antenna nets made it worse and the run was stopped (606c1c4) | open |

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
base-layer comparison's cases. It passed in 45 minutes at commit 94649e1 (clean clone, empty
HOME, three threads, beside run 39's route); later commits change only run records and the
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
checks. The stages through the GDS have run on the full design (runs 29 to 32 and 34), but
`make signoff` has not run as one command from a clean checkout. Each OpenROAD stage uses eight threads, or FECRX_THREADS where two
runs share the machine; the runs table's records say which.
`make handoff` builds the hand-off views of A0 and B0 in build/handoff: GDS, abstract LEF,
netlist, Liberty and SPEF at the slow, typical and fast corners (the kit's extraction rules for
each, one session a corner) and the SDC of each mode; A0's were built from run 34's final
database in 15 minutes (runs/r34_stack_crossings.rst). `make congestion-probe STAGE=name` routes a
stage's database globally, for judging a placement.

`make b0-sources` puts the B0 RTL and testbench in build/b0 (the A0 sources with the patches of
eco/ applied) with their design file, and `signoff run signoff/fecrx_b0.toml --only design,bench`
runs the B0 bench on them. `make b0` also synthesizes the B0 RTL into build/b0/flow/synth.v, the
reference of the equivalence proof, and runs the ECO stage on build/flow/final.odb, which writes
the B0 database, netlist and GDS to build/b0/flow. `signoff run signoff/fecrx_b0.toml` then
judges B0.

## Open

- Routing in and round the frame-buffer stack. Run 34's global route overflows by 3,248 tracks,
  2,132 of them where a macro leaves no track, at the row channels' edges, round the list RAM
  and along the stack's west edge; its detailed route and ECO leave 735 violations, most round
  the list RAM's west half and over the stack's middle column. Run 39 (0e1170f on run 34's
  floorplan, list RAM mirrored) overflows by 2,124, about 500 of them round the list RAM and 200
  to 400 along each row channel's edges; run 36's 5,986 came from unmirroring the list RAM
  (runs/r39_balancing_kept_or_not.rst).
- Setup: -2.274 ns at sign-off of run 34 on the write-back handshake (the row corrector's
  wb_address through the frame buffer's wb_ready and back to its discard count), through a
  1.3 to 2.0 ns hold buffer of the tree stage and 0.5 to 2.5 ns of adverse skew. 0e1170f takes
  it off the worst paths on the tree stage's estimates (run 35) but has not been routed on run
  34's floorplan. At the tree stage of run 39 (that change on run 34's floorplan) the worst path
  is a clock gate's enable at -0.164 ns and the discard count is off the ten worst endpoints, so
  the RTL was frozen without a register stage on the handshake.
- Clock tree: on the guides, clock nets in the stack's channels are detoured (one level-4 net
  from 0.36 to 1.27 pF), so the branches behind them arrive late and their clock pins see slews
  up to 3.96 ns (pulse-width miss of 4.44 ns at ss, port skew 1.512 ns, sign-off of run 34). The
  balancing on the guides took setup from -4.293 to about -2.1 ns on run 34's guides but
  diverged on run 36's and run 39's: its taps load the nets they hang from, and on run 39's guides
  the first step moved the free registers' mean by 0.86 ns. Undoing a step does not give the
  guides back (incremental routing moves other nets), so the stage keeps a balancing only if it
  ends with a smaller spread than it began with, and otherwise takes the global route from
  before it (d02bebe); run 39 was routed without it. Upsizing a slow clock net's driver
  mends few (5 drivers on run 39's guides); 128 clock nets stay over 0.25 ns at ss behind a
  clkbuf_16, and nothing splits them yet. After the balancing, report_clock_arrivals in the same
  session stops with STA-2201, cause not found; make clock-report STAGE=grt reports in a session
  of its own.
- Hold: -0.287 ns at ff, -0.531 ns at tt and -0.566 ns at ss on scan paths into the write-back
  registers after the ECO stage (sign-off of run 34). Hold repair after the tree adds about
  3,000 buffers (3,033 in run 34), some of them on setup-critical paths. The ECO stage now puts
  a delay cell at each hold endpoint that its repair leaves, where setup has room (94649e1); on
  run 34's routed database, in a trial outside the flow, the stage's repair reached +0.050 ns of
  hold with 1,883 buffers and setup -1.489 ns before routing. Not yet in a full run.
- Slew and capacitance: 500 pins over the slew limit at ss and 142 over the capacitance limit
  (run 34). The ECO stage now runs repair_design on the extracted wires (1dda060); on run 34's
  routed database it left 230 of 469 report lines.
- Antennas: the route and ECO stages repair them only on a route without violations (1,200 nets,
  run 34).
- B0 has no routed database, no sign-off run and no hand-off views. Each B0 detailed route is
  now a session of its own, and pins named by DRT-1231 are routed again in the next (4bf52bd);
  on run 34's routed database the first route met no DRT-1231 and ended at 433 violations after
  twenty passes, but the jumper round over all of A0's 1,200 antenna nets left 1,196 and raised
  the violations to 811, and that run was stopped. The antenna rounds now cover the ECO's own
  nets only (8ca8cde), which has not run yet.
- `make signoff` has not run as one command from a clean checkout.
- Two control mutants survive (signoff's mutants check passes at 90% in control, sign-off of run
  34). wb3_valid stuck at 1 as the enable of wb_old_flip cannot be seen at the outputs, by
  reading the RTL: the row corrector uses wb_old_flip only in the cycle after wb3_valid, when it
  holds the same word either way. abort_tag inverted in the row syndrome's stop request has no
  test that catches it (runs/r13_cut_frames.rst argues that no port can see it).
