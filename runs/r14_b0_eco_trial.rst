Run 14, B0: ECO trial on the tree database
==========================================

There is no routed A0 database yet, so we ran flow/eco_b0.tcl (commit 22cf233) on a copy of run
14's tree database (cts.odb of commit 5655970), named by FECRX_ECO_START. The database has no
wires, so detailed routing, the antenna checks and the routed-net check were left out of that
session. The incremental global route did run and gave guides to all 99 touched nets. It did
the same on a copy that we first routed globally (the flow's layer adjustments, 10 congestion
iterations, 6 minutes, finished with congestion), where all 32 nets driven by used spares got
guides, the gates' outputs among them, which had none before. The B0 reference netlist came from
`make build/b0/flow/synth.v` (99,856 cells). Sign-off ran on a copy of signoff/fecrx_b0.toml
whose odb and [frozen] start name the trial files.

Result
------

::

    PASS  structure    7 of 7 items passed, 52 s
    PASS  frozen       6 of 6 items passed, 84 s
            note: placement: frozen.except allows 2 changes
    PASS  equiv        6 of 6 items passed, 102 s
    PASS  rtl          7 of 7 items passed, 1126 s
            note: not a full proof: 10 of 75508 compare points rest on 20000 random cycles
    SIGNOFF PARTIAL fecrx_b0 (not signed off): 4 passed

========================  ============================================  ===============
Change                    Spares                                        Farthest gate
========================  ============================================  ===============
Eight-error readout       10 MUX2, 6 NOR2, 6 inverters (22)             149 um
Stage-two status          2 flops, 5 MUX2, NAND2, NOR2, inverter (10)   122 um
========================  ============================================  ===============

The distance is from the mean place of the pins that a gate joins. The two flops come from the
nearest axi_clk group, 178 and 191 um from the hook nets. The unpatched tree database against
the B0 netlist fails equiv on 35 registers (irq, rs_fix_mask and others), so the proof does see
both changes.

Spare names in the RTL check
----------------------------

In the first trial the used flops kept their spare names, and rtl failed::

    fail registers: 3 of 25041 registers' next states differ from the RTL: u_spare[2].group.flop_0,
         u_spare[2].group.flop_1, u_bch_solver.stage_id[0][7]
    fail resets: 1 of 24980 registers' resets and sets differ from the RTL: u_spare[2].group.flop_0

The RTL still holds the spare groups, so the check paired the used flops with their idle RTL
namesakes. The stage now renames the two flops after the registers they hold. frozen then
reported them as removed cells (`fail placement: 2 changes`), so the B0 configuration's frozen
check allows the spare flops' names to change. Its base-layer check still passes with the same
cells in the same places.

u_bch_solver.stage_id[0][7] is an A0 matter: the A0 configuration's rtl check on the same
database fails on it too (`3 registers of the RTL have no partner: abort_word[1], abort_word[0],
frame_solve_id[7]`). The B0 trials with the renamed flops did not report it.

Timing of the readout enable
----------------------------

With one MUX2 for every codeword, the later codewords got groups up to 182 um away, and the
readout enable paths lost up to 3.5 ns of slack. The gate sits after the solved-count mux, which
arrives through the first_in_group buffer tree with slews of 1.2 ns. A codeword now uses a taken
group's NOR2 and inverter when that group is nearer than any free MUX2. Slack on placement
parasitics, slow corner:

==========================  ========  =========  =========
Database                    WNS (ns)  TNS (ns)   Hold (ns)
==========================  ========  =========  =========
A0 tree                     -0.082    -0.082     +0.039
B0, MUX2 only               -0.229    --         --
B0, MUX2 or NOR2 and INV    -0.097    -0.191     +0.039
==========================  ========  =========  =========

Two rs_fix_mask endpoints fail in B0 (-0.10 and -0.01 ns). The irq path keeps 1.0 ns of its
24 ns.

Checks of the stage
-------------------

Each of the stage's own checks failed on a bad input made from a copy of the script: a limit of
12 (`over 12 spare gates in: eight-error readout`), a used spare moved by one site and another
given mux2_2 (`cells added, moved or resized: 2`), and a diode added (`cells added, moved or
resized: 1`). No database was written in any of them.

Not run
-------

Detailed routing of the changed nets, the jumper-only antenna repair and the GDS of a routed B0,
and with them every layout check, wait for the routed A0 database.
