Run 31: the whole flow again from synthesis, and where the stack's overflow comes from
=====================================================================================

The machine that held run 30's build folder was replaced, and run 30's databases went with it.
Run 31 rebuilds the design from synthesis at commit 718bc13 (the flow of 4e5b476, with the
axi_clk spare groups beside their registers, and the global-route stage reading
flow/layer_adjustments.tcl at the settings that run 30 used). Every stage ran with twelve threads,
and detailed routing stopped after ten passes (FECRX_ROUTE_ITERATIONS=10), as in run 30.

Stage times
-----------

=================  ===========  =============================================================
Stage              Time         Result
=================  ===========  =============================================================
synthesis          4 min        100,534 cells, 1.12 mm2
scan to global     12 min       16 chains (14 of 1,703 flops, 1,702, 161); 230 spare groups
placement          27 min       WNS -0.060 ns on placement parasitics
clock tree         24 min       WNS -0.986 ns, TNS -13.96 ns, hold +0.074 ns; 4,349 hold buffers
global route       31 min       5,125 tracks over (run 30: 5,348), 10.29 m of wire
detailed route     74 min       2,409 violations after ten passes (run 30: 2,316), 7.44 m
finish             3 min        299,806 fill cells, GDS of 206.5 MB
=================  ===========  =============================================================

The axi_clk tree
----------------

With the axi_clk spare groups on the grid sites nearest the axi_clk registers (all ten within
218 um of their centre), the tree stage built the axi_clk tree on that small area. On placement
parasitics at ss its spare flops now arrive within 40 ps of each other, and its registers' mean
is 0.20 ns after core_clk's::

    Clock arrivals (ns): sinks, earliest, mean, latest, spread
      core_clk registers        slow   25068   6.316   6.774   7.739   1.423
      core_clk port registers   slow      68   6.636   6.822   6.973   0.337
      core_clk SRAM clock pins  slow      20   6.510   6.906   7.707   1.197
      axi_clk  registers        slow     144   6.724   6.976   7.382   0.658
      axi_clk  spare flops      slow      20   6.726   6.752   6.765   0.040

In run 29 the spare flops were spread over the die, and one of them saw a clock slew of 816 ps.
The small tree is also short, so the stage's balancing against core_clk put 24 fine delay cells
(clkbuf_2) in series at axi_clk's root, its limit, and still read the registers 0.573 ns early
before the SRAM clock pins joined the core_clk tree::

    Clock branches: axi_clk                                  24 delay cells, mean -0.573 ns from the free core_clk registers'

A chain of coarse delay cells (clkdlybuf4s50) would do the same with fewer cells and less
variation; the balancing uses them only for gated core_clk branches so far.

Overflow over the stack
-----------------------

Of the 4,920 tracks that the congestion report lists, 4,072 are on gcells of capacity 0, which
lie over the frame-buffer SRAMs, where the macros block every signal layer. The largest sums
are over the middle column of the stack (x = 2,040 to 2,280 um, y = 600 to 1,440 um), 100 to
170 tracks per 120 um square. 535 nets have a segment there. Most are chains of repeaters
running straight up and down the stack, with a repeater at each channel edge and a segment over
each macro between them. Two kinds make up most of them:

- The frame buffer's read select. Port 1's captures of macros 6 to 8 sit above the stack, those
  of macros 0 to 5 in the channel between rows 0 and 1. Synthesis built the 9:1 select as
  a222oi groups feeding one nand4 per bit, and the placer put the nand4 and the rd_data register
  in the lower channel, so the upper group's output runs down over rows 2 and 1 (for example
  _097136_ at y = 1,514 um through nine repeaters at x = 2,203 to 2,216 um into rd_data's
  nand4 _109967_ at y = 551 um). The egress's first registers follow rd_data into the stack's
  channels (rd_data[7] at (2,492, 630) um drives u_egress.fix_data[0][7] beside it), so the
  middle 80% of u_egress's registers spread from (1,087, 699) to (3,203, 1,890) um, where the
  plan puts the egress above the stack, toward the client pins.
  The keep attributes on readout_upper and readout_lower kept their names, not the structure:
  readout_upper is the output of an inverter with no loads.
- The write-back select, the same in the other direction: port 0's captures of macros 0 to 2
  sit below row 0, and their a222oi group's output runs up over row 0 to wb_old_data's gate in
  the channel between rows 1 and 2 (_097237_ at y = 37 um to _109932_ at y = 991 um).

The rest are address and write-data broadcasts to the macros (line_row, the port 0 address muxes)
and a few clock leaf nets (clknet_4_6__leaf_core_clk from x = 912 to 2,927 um along the channel
between rows 1 and 2). Each crossing of the stack goes over a macro or through one of the two
80 um column channels, which also carry the macros' side pins, and global routing cannot move
them all into those channels.

A fix has to take these buses off the macros. For the two selects, the last gate and the register
of each belong on the side of the stack where the register's loads are, with one signal a bit
crossing the stack. That needs the select split into parts that synthesis keeps (each part a
register, or a boundary that ABC does not cross), which is an RTL change to the frame buffer,
and the other broadcasts need their repeaters kept in the column channels. Neither was tried in
run 31.

Detailed route
--------------

The router's passes, against run 30's::

    pass        0       1       2       3      4      5      6      7      8      9      final
    run 31      73,495  26,637  23,333  6,935  3,901  3,259  2,950  2,755  2,634  2,564  2,409
    run 30      74,694  26,229  24,009  7,163  4,146  3,260  2,969  2,849  2,661  2,494  2,316

What is left is shorts on met1 to met4 (598, 685, 623 and 152) and spacing on met3 and met4
(207 and 130). They lie where global routing overflowed: over the middle column of the stack
(x = 1,920 to 2,400 um, up to 114 in a 120 um square), in its east column channel, at the list
RAM's west channel and at the stack's east edge below the client pins. With violations left,
the route stage skipped antenna repair, and check_antennas found 1,081 nets over the ratio.

A netlist that could not be read
--------------------------------

The first sign-off run on run 31's database stopped seven checks (rtl, structure, equiv,
crossings, gatesim, power, ir) at the same error, in Yosys reading the netlist that sign-off
writes from the database::

    final.v:350597: ERROR: Cannot add cell `\axi_clk_input_07234_delay7251' because a signal
    with the same name was already created at final.v:106102.7-106102.36!

The tree stage balances axi_clk against core_clk by putting delay cells at axi_clk's root, and
gave each cell and its new net the same base name. The tool numbers both from one counter, so
after 24 of them some nets had the names of other delay cells. Commit 2ed7a0e gives the tree
stage's new nets base names of their own, and makes the finish stage rename any net that has a
cell's name. Run 31's finish stage was run again with that script on the same routed database
(8 nets renamed, no other change), and sign-off was started again. The first attempt was stopped
after 17 checks had reported. Those that the netlist error did not stop (lock, design, size,
bench, coverage, placement, antenna, mutants, grid, macros) gave the same results as the second.

Sign-off
--------

The second whole run (`signoff run signoff/fecrx.toml -j 10 --record`, signoff 1.6d, 72 minutes,
from a checkout of 25be4df on run 31's database) passed 17 checks::

    PASS  lock, design, size, bench (16 of 16), structure, coverage, placement, grid, mutants,
          parasitics, crossings, macros, corners, exceptions, constrained, sdc, goals
    FAIL  gatesim      12 of 24 items passed
    FAIL  equiv        5 of 6 items passed
    ERROR power, ir    the workload test=workload,seed=6 fails on the final netlist
    OPEN  rtl          5 of 6 items passed
    OPEN  slack        58 of 69 items passed
    OPEN  clocks       17 of 24 items passed
    OPEN  electrical   10 of 28 items passed
    OPEN  routing      4 of 14 items passed
    OPEN  lvs          8 of 11 items passed
    OPEN  drc          3 of 12 items passed
    OPEN  antenna      1081 nets break an antenna rule
    SIGNOFF FAIL fecrx (not signed off)

The equivalence and gate-level failures have one cause, in the tree stage. It moves a port
register that ends more than 0.35 ns after the mean to a nearby leaf whose registers arrive near
the mean, and took any leaf driven by a clock buffer. Five client-data registers went to a leaf
behind the clock gate of u_frame_buffer.writeback_read_active[8]::

    fail registers: 5 of 25711 registers' next states differ from the synthesised netlist:
         client_data[16], client_data[17], client_data[19], client_data[21], client_data[22]
    fail final/test=gfec_random,seed=1: ... BENCH FAIL cycle 2112: client_data 9280ad38,
         expected 92e0ad38 (frame 0 word 0)

Every bench run passed on the synthesized netlist and failed on the final one, the rtl check
found the same five registers, and the power and IR checks had no workload activity. The same
gated leaf is the worst port register in the clock check (client_data[21], 0.880 ns after the
mean at ss). Commit 99a1d1d lets the tree stage take only leaves that reach the clock port
through buffers, as the SRAM clock pins' leaves already do. It has not been run.

The worst setup path is the read select of macros 6 to 8 found above: the a222oi above the
stack, 24 repeaters down the stack, and rd_data's nand4 in the channel between rows 0 and 1::

     1    7.6267    0.6335    0.7684   15.0650 ^ _097098_/Y (sky130_fd_sc_hd__a222oi_1)
     1   16.6428    0.1484    0.5035   15.5685 ^ wire3875/X (sky130_fd_sc_hd__buf_2)
     ...
     2   17.1799    0.0746    0.1857   20.8960 ^ wire3851/X (sky130_fd_sc_hd__buf_6)
     1   15.3880    0.2177    0.2866   21.1826 v _109951_/Y (sky130_fd_sc_hd__nand4_4)

Setup missed by 3.926 ns at ss (162 endpoints, 141.3 ns in all) in gfec and efec, and shift met
with 3.07 ns. Hold missed by 0.848 ns at ss, 0.567 ns at tt and 0.354 ns at ff, on readout and
write-back paths in the stack's channels (rd_data[5] to u_egress.fix_data[0][5]); the flow has
not yet repaired timing on extracted parasitics.

The axi_clk tree is now where it belongs. Against run 29, at ss:

==============================================  ==============  ==============
Figure                                          Run 29          Run 31
==============================================  ==============  ==============
axi_clk registers' mean arrival                 11.955 ns       6.664 ns
core_clk registers' mean arrival                6.987 ns        6.847 ns
Worst clock slew (tt)                           816 ps          189 ps
Port skew (ss)                                  0.875 ns        0.880 ns
Setup WNS (ss)                                  -8.301 ns       -3.926 ns
Hold WNS (ff)                                   -1.702 ns       -0.354 ns
Routing violations (router)                     5,168           2,409
DRC violations (deck)                           5,763           4,322
LVS shorts                                      15              3
Wires on a frame-buffer SRAM's inner met1       645             7,621
Wires on the list RAM's inner met1              11,599          69
Antenna nets                                    978             1,081
Cell area                                       1.577 mm2       1.576 mm2
==============================================  ==============  ==============

The worst clock slew is now u_bch_row_corrector.wb_old_data[17] at 189 ps, against 150. Of the
deck's 4,322 violations, 2,996 are met3's minimum area (m3.6). About 1,700 of them lie in the
west strip, away from any overflow, and some 200 along the macros' edges. Their cause has not
been traced; the router's own checker reported none of them. The electrical check found 382 pins
over the slew limit at ss (worst 6.84 ns on u_bch_row_corrector.frame_zeros[1]'s scan input) and
108 over the capacitance limit, the worst on the list RAM's dout0 pins (369 fF against 27.56 fF).

The project's own checks passed on this run's databases: the floorplan script (15 of 15 on
global.odb), the four-state check of the synthesized netlist, and the scan shift through all 16
chains. The clock report of the final tree and the hand-off views were not run.

B0 ECO on the routed database
-----------------------------

`make b0` (FECRX_THREADS=4) ran the B0 ECO on run 31's database for the first time. It wired the
eight-error readout with 22 of 30 spare gates and the stage-two status with 10, and took 97 nets
to route again. Detailed routing then stopped at once::

    [ERROR DRT-1231] Pin u_rs_syndrome.word_data\[11\]$_DFF_PN0_/RESET_B does not have access point

That pin's net was not touched by the ECO. The ECO stage has to destroy the wires of such nets
too and route again; until then B0 has no routed database.
