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
