Runs 29 and 30: the first routed database, GDS and whole sign-off run
======================================================================

Run 29: run 25's global routes to GDS
-------------------------------------

Run 29 took the database and guides of run 25's global route (branch r25b, the tree of de0b632)
through the route stage of commit 5710e7c, with FECRX_ROUTE_ITERATIONS=8 and twelve threads, then
through the finish stage and `signoff run signoff/fecrx.toml -j 10`. Its aim was a routed database
and a GDS however dirty, so that every later stage and every sign-off check had run once.

The detailed router took 1 h 24 min. Pin access took 7 minutes, the first four passes about
14 minutes each and the rest 4 to 7::

    pass        0       1       2       3      4      5      6      7      8
    violations  93,191  43,397  40,202  12,604  7,596  6,475  6,024  5,679  5,168

After the second pass (the report the router now writes after each iteration) three quarters of
the violations were met1 shorts and spacing, spread evenly over the logic. After the eighth none
were left in the logic area: the 5,168 lay where global routing had overflowed, over the list RAM
and the west part of the keep-out (x 1,680 to 2,760 um, y 1,620 to 2,130 um), and around the
middle column of the stack (x 1,740 to 2,520 um, y 540 to 960 um). So the met1 reserve of 0.30 is
not what holds routing back, and it stays. With violations left, the route stage skipped antenna
repair (978 nets over the rule). The finish stage placed 304,766 fill cells and wrote a 207 MB GDS.

Sign-off (signoff 1.6d, 75 minutes) passed 20 checks and failed 9::

    PASS  design, size, bench, structure, coverage, equiv, grid, crossings, placement, gatesim,
          mutants, power, macros, parasitics, corners, exceptions, constrained, sdc, ir, goals
    FAIL  routing      4 of 16 items passed
    FAIL  lvs          8 of 11 items passed
    FAIL  drc          3 of 16 items passed
    FAIL  antenna      978 nets break an antenna rule
    FAIL  slack        setup -8.3012 ns, hold -5.0698 ns (ss), -1.7016 ns (ff)
    FAIL  clocks       port skew 0.8754 ns (at most 0.5); clock slew 816 ps at tt (at most 150)
    FAIL  electrical   slew: 425 pins over at ss, worst 10.25 ns
    FAIL  rtl          u_bch_solver.stage_id[0][7] unmatched
    ERROR record       runs/signoff.csv has no row for fecrx

The routing, LVS and DRC misses all lie in the two overflowed areas. LVS found 15 shorts, and
11,599 places where a wire touches the list RAM's inner met1 against 645 for the nine frame-buffer
SRAMs. The worst setup path shows the cause plainly: the list RAM's port 1 address gates
(_125478_ and its neighbours) had been placed in the 40 um channel between the list RAM and the
keep-out, and the net to them from wire370 ran round the macro at 1.24 pF, so that one AND gate
took 8.96 ns::

    3 1236.5020    0.2265    0.4291   15.9861 v wire370/X (sky130_fd_sc_hd__buf_12)
    7   23.4036    0.3670    8.9592   24.9452 v _125478_/X (sky130_fd_sc_hd__and3_1)

The hold misses come from the axi_clk tree. Its registers' mean arrival at ss is 11.955 ns
against 6.987 ns for core_clk, although the tree stage had balanced the two on placement
estimates, so the paths from core_clk into u_regs miss hold by up to 5.07 ns. The tree has few
sinks spread over the whole die (u_regs and the 20 axi_clk spare flops), and the builder left
long unbuffered nets in it: clknet_3_0_0_axi_clk_regs spans 1,608 x 2,086 um with nine sinks and
gives the spare flop u_spare[0].group.flop_0 a clock slew of 816 ps at tt. This tree needs
repeaters on its long nets before it is balanced, and is the next change to the tree stage.

The rtl check found no register in the netlist for frame_solve_id[7], which is only ever loaded
with 1, so stage_id[0][7], which it feeds, differed from the RTL's. Listing the register under
[[retimed]] did not serve, since no random run reaches a stage-two request. Commit ab12857 ties
bit 7 of a stage-two request at the solver's input; the rtl check then passed on run 29's
netlist (6 of 6 items, 418 s), and the bench passed unchanged.

Power on the bench's sustained workload was 222.5 mW (macros 84.8 mW, clock 65.2 mW), and the
static drop 0.58% on VPWR and 0.53% on VGND, fed at both ends of every met5 strap.

Run 30: the list RAM's channels without rows
--------------------------------------------

Run 29's worst nets, and most of run 25's overflow, came from cells in the list RAM's channels to
the north edge and to the keep-out, which lead nowhere. Commit 14836bf cuts the rows from the
list RAM's bottom edge up to the core's north edge at the macro's west side, so that neither the
placer nor the spare grid can use those channels, and moves the AXI pins west of the list RAM and
its channel. (Placement blockages there, in 85bd8c3, stopped legalization on 81 spare cells that
the grid had put in the channels.) Run 30 is commit 5bc7207, built from run 25's synthesis and
scan netlist with the stages from the floorplan on, three threads to the global route and twelve
for the detailed route (FECRX_ROUTE_ITERATIONS=10). Its global route reserved 0.50 of met1 and 0.30
of met2: at 5bc7207 the stage still set these itself and did not read flow/layer_adjustments.tcl,
which said 0.30 and 0.25 (commit fc6eafb makes the stage read the file, set to 0.50 and 0.30).

Global routing overflowed by 5,348 tracks where run 25 had 7,746::

    met1            483524        310643           64.25%             2 /  2 / 1614
    met2            639607        368911           57.68%             1 /  5 / 2825
    met3            644407        299666           46.50%             4 /  1 / 637
    met4            407883        105097           25.77%             1 /  2 / 272
    Total          2175421       1084317           49.84%             8 / 10 / 5348

Over the list RAM and the keep-out only a few tiles at the list RAM's west channel and at the
mouth of its east channel are left. Most of what remains lies across the middle column of the
stack and in its left column channel: chains of repeaters carry the write data from AOI222 selects
in the stack's top channel to the registers in the channel between rows 0 and 1 (for example
_097140_ at y = 1,512 um, nine repeaters, to _109969_ at y = 552 um), and the only way down is the
two 80 um column channels. The global-route stage's log of run 30 was lost when a stale stamp
restarted the stage (the guides and database were kept); the figures above were read from it
before that.

The detailed router took 1 h 15 min for ten passes::

    pass        0       1       2       3      4      5      6      7      8      9
    violations  74,694  26,229  24,009  7,163  4,146  3,260  2,969  2,849  2,661  2,494

and ended at 2,316, against 5,168 in run 29 after eight passes. They lie at the list RAM's west
channel and over the stack's middle column, where global routing had overflowed.

The finish stage placed 299,831 fill cells and wrote a GDS of 206.5 MB (layout picture:
runs/r30_final.png). The whole sign-off run
(`signoff run signoff/fecrx.toml -j 11 --record`, commit 4e5b476 on run 30's database) had passed
lock, design, size, bench, structure, coverage and crossings when the machine that held the build
folder was replaced. Its other results, the databases and the logs were lost with it, so run 30
has no sign-off figures; run 31 rebuilds from synthesis.
