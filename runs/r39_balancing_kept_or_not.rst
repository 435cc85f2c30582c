Run 39: run 34's floorplan with the write-back request at the stack's west end, and a clock balancing that must earn its place
=============================================================================================================================

Run 39 separates the two changes that run 36 made at once. It is run 34's synthesis, scan,
floorplan and power grid (copied, unchanged inputs, so their stamps matched), the list RAM
mirrored as in run 34, and the placement change 0e1170f (write-back request held at the stack's
west end) from global placement on. Commit a53edca for global placement to the clock tree, eight
threads, in its own checkout.

====================================  =========================  =========================  =======================
Figure                                Run 34 (e29fa75)           Run 36 (6caf710)           Run 39 (a53edca)
====================================  =========================  =========================  =======================
List RAM                              mirrored                   unmirrored                 mirrored
Placement WNS / hold                  +0.015 / +0.153 ns         --                         +0.031 / +0.155 ns
Clock tree WNS / TNS                  -1.059 / -6.48 ns          --                         -0.164 / -0.227 ns
Clock tree hold                       +0.059 ns                  --                         +0.066 ns
Global route overflow                 3,248                      5,986                      2,124
Overflow met1 / 2 / 3 / 4             828 / 1,451 / 737 / 232    2,130 / 2,610 / -- / --    508 / 969 / 490 / 157
Before balancing: WNS / TNS           -4.293 / -153.0 ns         -7.975 ns / --             -7.031 / -308.1 ns
Before balancing: hold                -1.756 ns                  --                         -0.374 ns
Largest clock offset on the guides    +2.876 ns                  --                         +1.549 ns
====================================  =========================  =========================  =======================

So 0e1170f did not cause run 36's overflow across the stack; unmirroring the list RAM did. With
0e1170f on run 34's floorplan the overflow fell by a third, mostly on met2 and met1. The
overflow map of the report (120 um tiles, 1,910 tracks in the report's own count, 1,293 of them
where a macro leaves no track) has about 500 round the list RAM (x 1,560 to 1,800 um,
y 1,680 to 2,160 um), 200 to 400 along each row channel's edges (y = 360, 960 and 1,440 um), 97
at the stack's west edge at y = 840 um and 82 in the south-west corner of the stack. The
congestion picture is r39_congestion.png (drawn by the global-route stage after its clock steps).

The tree stage's worst path is a clock gate's enable (_140352_/GATE, -0.164 ns, from
u_rs_solver.window[5][1]); the write-back handshake's discard count is not among the ten worst
core_clk endpoints, so the RTL was frozen at 56fc205 without a register stage there (plan, RTL
freeze).

At global route the worst path is u_egress.count3_zeros[1] to u_egress.frame_zeros[17]
(-7.031 ns), of which 8.196 ns is one maj3_1 (_096608_) driving a net that global routing sent
the long way round; the rest of the path is 6 ns of logic. Such a detour is the router's: the
ECO stage repairs on the extracted wires of the detailed route.

The balancing on the guides
---------------------------

Run 34's global route had late clock branches up to 2.9 ns, and the balancing of
flow/clock_rebalance.tcl took setup from -4.293 to about -2.1 ns in trials on its guides. Run 39's
guides start with a largest offset of 1.549 ns, and there the balancing of a53edca diverged:

::

    Clock at global route, before: free core_clk registers' mean 7.675 ns; 764 of 1703 branches
        late by more than 0.15 ns (9697 registers), 637 early; largest offset 1.549 ns
    Clock at global route: 128 taps arrive 0.952 ns after their estimate on average (0.141 to 1.878)
    Clock at global route, round 1, leafs: free core_clk registers' mean 8.534 ns; ... largest
        offset 7.029 ns
    Clock at global route: taps 129 untapped 257 delays 2146 removed 9 bypassed 4
    Clock at global route, round 2, leafs: free core_clk registers' mean 9.038 ns; ...

The taps load the tree nets they hang from, so every branch below those nets slows down (the
free registers' mean moved by 0.86 ns), every other branch then reads as early and the gate step
added 2,146 delay cells. That run was stopped in round 2.

f02afb0 logs each step's edits and undoes a step that raises the spread (registers times the
offset beyond the 0.15 ns tolerance); bd42ca0 also upsizes clock drivers whose loads see more
than 0.25 ns at ss first. Run 39's global-route stage was run again at bd42ca0:

::

    Clock nets at global route: 5 drivers upsized; 128 nets still over 0.25 ns behind a
        clkbuf_16 (worst clknet_7_53__leaf_core_clk_regs at 2.176 ns)
    Clock at global route, before: ... spread 2967.5 register-ns
    Clock at global route, round 1, leafs: free core_clk registers' mean 8.536 ns; ... largest
        offset 7.032 ns; spread 9017.5 register-ns
    Clock at global route: round 1's leaf step raised the spread from 2967.5 to 9017.5
        register-ns; undone (959 inputs moved back), balancing stopped
    Clock at global route, after undoing round 1, leafs: free core_clk registers' mean 7.971 ns;
        579 of 1703 branches late ...; largest offset 1.561 ns; spread 4548.1 register-ns
    worst slack max -7.582

Undoing the step's cells and connections does not give the guides back: the incremental global
routes of other nets had moved, and the spread stayed at 4,548 against 2,967, setup at -7.582 ns
against -7.031. d02bebe therefore keeps a balancing only if it ends with a smaller spread than it
began with; otherwise make takes grt_first.odb, the global route from before the upsizing and the
balancing, as the stage's database. For run 39 that step was taken by hand (grt_first.odb copied to
grt.odb, grt_unbalanced.txt written with the two spreads, as d02bebe's recipe does) rather than
by running the stage a third time; the route stage then ran at d02bebe with make's -o on grt.odb.

The 128 clock nets that stay over 0.25 ns behind a clkbuf_16 are long nets, not weak drivers:
their slew is the wire's. Nothing splits them yet.

Trial of the guard on run 34's guides (grt.odb of run 34, three threads, not a flow run): upsizing
took 3 drivers; the leaf step of round 1 lowered the spread from 4,346.9 to 3,676.8, the gate step
raised it to 5,254.9 and was undone. Setup went from -4.293 to -2.515 ns, but hold from -1.756 to
-3.892 ns: one leaf of 8 registers (clknet_leaf_901) came out 4.6 ns early in the kept step, which
the spread (weighted by registers) did not stop.

Detailed route
--------------

The route stage ran at d02bebe on grt_first.odb (make -o build/flow/grt.odb route), eight
threads and ten passes (FECRX_ROUTE_ITERATIONS=10, as run 34), 1 h 44 min. It left 560
violations (450 shorts, 110 spacing) against run 34's 825 after the same ten passes:

=========  ========  ========
Pass       Run 34    Run 39
=========  ========  ========
first      53,039    68,713
third      21,114    20,092
fifth      1,932     1,264
last       825       560
=========  ========  ========

By layer met3 209, met1 141, met2 135, met4 75. 242 of the 560 name the list RAM (shorts
against its obstruction, on met2 and met3 by its pins), 73 frame-buffer SRAM 3 and 57 SRAM 0;
by 240 um tiles, 370 lie over x = 1,680 to 1,920 um, y = 1,680 to 2,160 um (the list RAM's west
half and the channel north of it), 58 at the stack's west edge by SRAM 3 (960, 720) and 49 at the
south edge (1,440, 0). The route stage skipped antenna repair (1,257 nets over the ratio). The
layout picture is r39_route.png.

The flow's own extraction of the routed database (flow/extract.tcl's commands, run by hand into
/tmp) timed at ss in a session with both corners: setup -7.415 ns (TNS -179.5 ns), hold
-0.388 ns; run 34's routed database gave -3.657 and -1.607 ns the same way. The worst path is
still the global route's: u_egress.count3_zeros[1] through a buf_16 (wire5596, at 2,435, 1,613 um,
under the keep-out's south edge) whose net reaches 769 um west to a maj3_1 (_096608_, at
1,671, 1,744 um, against the list RAM's west edge), which takes 8.793 ns, and five more maj3_1
to u_egress.frame_zeros[17]. The egress's zero counts are split across the list RAM's corner, the
area where routing is worst; the ECO stage's repair_design would buffer the net, and placement
could keep the egress's frame counts together.

Run 39 stops here in this session: its ECO, finish and sign-off are not run. What the list RAM's
corner needs is room at its pins: port 0's 74 pins face the 48 um channel to the north, where
the router's shorts against the macro gather.

Trials of the ECO stage's steps on run 34's databases
-----------------------------------------------------

Three trials ran on run 34's databases in run 34's checkout (e29fa75's setup scripts) with the
steps of this session's flow/eco.tcl, at one to three threads beside run 39. None is a flow run.

- Repair as in 94649e1 (repair_design, setup repair by sizing and swaps, hold repair, then the
  hold mend) on run 34's routed database and its extraction, without the legalization and
  routing that follow: setup -3.657 -> -1.489 ns (TNS -47.55 -> -13.61 ns), hold -1.607 ->
  +0.050 ns with 1,883 hold buffers; repair_design found 132 slew and 71 capacitance
  violations and left 230 report lines; the hold mend had nothing left to do.
- The hold mend alone on the same database before any repair: 1,027 endpoints under 0 ns, 1,749
  delay cells in two rounds, hold -1.607 -> -0.771 ns, setup unchanged at -3.657 ns.
- Antenna repair on run 34's ECO database with its 713 routing violations: one round took the
  antenna nets from 1,200 to 135, and its six passes of detailed routing ended with 1,795
  violations (48,059, 13,876, 11,736, 3,599, 2,240, 1,883, 1,795). The trial was stopped in its
  second round, and the ECO stage repairs antennas only on a clean route as before.
