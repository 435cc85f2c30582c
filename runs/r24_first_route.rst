Runs 24 to 26: crossings cut at the keep-out, the ties and the side pins; the first detailed route
=================================================================================================

Run 24: lower reserve on met1 and met2, no repair on global routes
-----------------------------------------------------------------

Commit b6595c9 (run 24's branch adds the route stage's iteration cap, 3120773) took run 22's
tree and routed it globally with met1 and met2 reserves of 0.30 and 0.25 in place of 0.45 and
0.35, and without the timing repair on global-route parasitics that had started at -8.449 ns
on detoured nets in run 22::

    met3            644500        236017           36.62%             6 /  2 / 863
    met4            407886         89796           22.01%             1 /  3 / 386
    Total          2424725       1119463           46.17%            11 / 13 / 12834
    [INFO GRT-0018] Total wirelength: 10562775 um
    [INFO GRT-0303] Global routing runtime = 00:26:35

The overflow fell from 20,418 to 12,834 tracks, as the probe of run 22 had shown (12,176). By the
router's report, 4,407 tracks lay over the keep-out, 3,285 over the list RAM, 3,122 over the
frame-buffer SRAMs, 1,260 in the stack's channels and 538 in the north band.

The stage then repaired antennas on the global routes::

    [INFO GRT-0012] Found 1732 antenna violations.
    [INFO GRT-0302] Inserted 1006 jumpers for 768 nets.
    [INFO GRT-0015] Inserted 5173 diodes.
    [INFO GRT-0009] rerouting 3803 nets.

and was still routing those nets again 55 minutes later, in the first of five iterations, when
run 24 was stopped. Commit c6364f9 leaves antennas to the route stage, which repairs them on the
routed wires.

Where the crossings came from
-----------------------------

A script over run 22's congestion report and tree database counted, for each net in a tile over
a macro or the keep-out, the register or port that drives it through any buffers (16,657 net
tiles in all). Unnamed logic made 28% of them, the frame buffer's capture registers 11%, the
list RAM's write and read data registers about 25%, and port 0's address broadcasts (line_row,
wb1_row, wb3_row) 4.8%. Three causes were plain from the nets' ends:

- One tie-high cell drove the write masks of all ten SRAMs, the reset synchronizers and two
  registers, a net of 1,526 x 2,094 um, and one tie-low cell the buffers of twenty constant
  outputs; they crossed the macros or the keep-out in 348 tiles.
- Port 0's upper address pins sit on each macro's west edge, 140 to 185 um from its port 0
  corner. The muxes held beside them stood half way up the column channels, and the broadcasts
  to the nine muxes ran straight across the macros between them (for example wb1_row[8], from a
  buffer at x = 1,680 um to one at x = 2,429 um, both at y = 1,256 um, across macro 7).
- The keep-out stood on the stack's 40 um top channel. The top row's captures, the egress and
  the client pins lie in that corner, and their nets to the north band crossed the keep-out.

Commit 059c208 gives every load of a constant a tie cell of its own (48 tie cells), holds the
cells of side-edge pins at the edge's nearer end in the row channel, and raises the keep-out's
bottom edge 80 um above the stack's top channel; the keep-out becomes 1,035 x 542 um (8.01%)
and the list RAM moves 126 um west with it.

Run 25
------

Run 25 is commit de0b632 (059c208 with the thread count taken from FECRX_THREADS; run 25 ran
with 6) from synthesis.

=================================  ==============  ==============
                                   Run 22          Run 25
=================================  ==============  ==============
Floorplan utilization              48.8%           48.9%
Placement WNS (ns)                 +0.049          +0.045
West strip, north band, channels   48.9, 44.5,     48.3, 45.4,
after placement                    16.1%           16.4%
Tree WNS, TNS (ns)                 -0.380, -7.822  -0.251, -0.497
Hold buffers                       4,705           4,357
Port registers, latest after the   +0.860          +0.574
mean, slow (ns)
Registers' spread, slow (ns)       1.555           1.273
Overflow, reserves 0.30 and 0.25   12,834 (run 24) 7,746
Wire length                        10.56 m         10.11 m
=================================  ==============  ==============

Global route of run 25::

    met1            662354        381158           57.55%             3 /  2 / 2894
    met2            708942        378491           53.39%             1 /  5 / 4008
    met3            644023        224192           34.81%             4 /  1 / 538
    met4            407743         85920           21.07%             1 /  3 / 306
    Total          2423062       1069761           44.15%             9 / 11 / 7746
    [INFO GRT-0018] Total wirelength: 10106071 um

Over the frame-buffer SRAMs the overflow fell from 3,122 to 646 tracks and over the keep-out from
4,407 to 2,498; over the list RAM it stayed at 3,293. Of the 6,150 net tiles over a macro or the
keep-out, the list RAM's port 0 read data (the registers efec_rda_data, which serve both
clients) made 29%, its port 1 addresses 17% and its write data 8%. The mirrored list RAM faces
port 0 toward the 40 um channel at the core's north edge: the write data come in from the west
along it and the read data go back west to the readers, whose registers lie west of the macro
(x = 1,524 to 2,036 um, y = 1,659 to 2,122 um, for the middle 80% of port 0's 552 loads in
run 24).

Run 26: the list RAM upright
----------------------------

Run 26 (branch r26, commit ca9a3f6 with the global-route and route-stage commits c6364f9 and
dd2e980 of the main line, 4 threads up to the tree and 6 after) turned the list RAM upright (R0),
so that port 0 faced the band above the stack and only port 1's read data the north channel.
Its tree came out with a narrower spread (registers 6.791 to 7.716 ns, mean 7.157 ns; port
registers up to 7.682 ns, 0.525 ns after the mean; -0.332 ns, 4,828 hold buffers), but global
routing got worse::

    met1            662551        397174           59.95%             5 /  2 / 2631
    met2            708942        393474           55.50%             1 /  6 / 4785
    met3            644022        230938           35.86%             5 /  1 / 864
    met4            407743         88507           21.71%             1 /  3 / 498
    Total          2423258       1110093           45.81%            12 / 12 / 8778
    [INFO GRT-0018] Total wirelength: 10497508 um

The readers of both ports followed port 0 into the band above the stack (the middle of port 0's
552 loads moved from y = 1,907 to 1,643 um), port 1's read data now had to come round the macro
from the north channel, and the overflow over the frame-buffer SRAMs rose from 646 to 2,176
tracks as the band filled; over the list RAM it fell only from 3,293 to 2,488. The main line
keeps the mirrored list RAM. Both ports of the list RAM have readers in the same logic, so the
macro lies across their wires whichever way it faces; what is left to try is room on both sides
of it, or the readers between the two ports' channels at its west edge.

Detailed routing of run 25
--------------------------

Run 25's tree went on through global routing again at commit c6364f9 (run 25's branch r25b,
with the route stage's fix dd2e980; 8 threads), which gave the same 7,746 tracks, and then into
detailed routing, capped at twenty iterations. On global-route parasitics before it, the slow
corner read -6.042 ns (u_egress.frame_ones[17]), with clock network delays up to 11 ns against
the 7.8 ns or less of the placement estimate, and hold -3.551 ns.

The router's first three passes::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 100% with 75074 violations.
        elapsed time = 00:23:29, memory = 8138.94 (MB).
    [INFO DRT-0199]   Number of violations = 93191.
    [INFO DRT-0195] Start 1st optimization iteration.
    [INFO DRT-0199]   Number of violations = 43397.
    [INFO DRT-0195] Start 2nd optimization iteration.
    [INFO DRT-0199]   Number of violations = 40202.
    Viol/Layer        mcon   met1    via   met2   via2   met3   via3   met4
    Cut Spacing        166      0      1      0      1      0      3      0
    Metal Spacing        0   7956      0   1235      0   1167      0    427
    Min Hole             0      8      0      0      0      0      0      0
    Recheck              0      6      0      1      0      0      0      0
    Short                0  22087      0   5074      4   1399      8    659

At about 20 minutes a pass and 3,200 fewer violations in the third, the router would not have
come near zero within its twenty passes, and the run was stopped in the fourth. Three quarters of
what was left are shorts and spacing on met1, the layer whose reserve commit b6595c9 had lowered
from 0.45 to 0.30 to cut the global router's count: global routing then plans more on met1 than
the detailed router can place among the cells' pins. The stopped run wrote no violation report,
so where on the die those shorts lie is not known. No routed database, GDS or sign-off run came
of it.

Run 28: port registers on late leaves
-------------------------------------

On run 25's tree the port registers ended up to 0.575 ns after the registers' mean arrival at
the slow corner, where 500 ps is allowed, and only four of them were that late: client_data[8],
[9], [11] and [13], on one leaf together with row-corrector registers in the stack's east channel
(7.432 ns). The tree builder ignores set_clock_latency on pins, so commit 8beed3c moves each port
register that ends more than 0.35 ns after the mean to the nearest leaf whose registers arrive
within 0.08 ns of the mean, before the tree stage's repair. Run 28 (branch r28, commit 1b9aa5b,
the same change) rebuilt the tree from run 25's placement with 6 threads::

    Clock: client_data[9]$_DFF_PN0_/CLK from 7.432 ns to leaf clknet_leaf_908_core_clk_regs, 83 um away
    Clock: client_data[11]$_DFF_PN0_/CLK from 7.432 ns to leaf clknet_leaf_908_core_clk_regs, 87 um away
    Clock: client_data[13]$_DFF_PN0_/CLK from 7.432 ns to leaf clknet_leaf_908_core_clk_regs, 71 um away
    Clock: client_data[8]$_DFF_PN0_/CLK from 7.432 ns to leaf clknet_leaf_908_core_clk_regs, 105 um away
    Clock: 4 port registers moved, mean arrival 6.856 ns
      core_clk registers        slow   25068   6.187   6.858   7.460   1.273
      core_clk port registers   slow      68   6.719   6.881   7.052   0.333

The port registers now lie between 0.139 ns before and 0.195 ns after the mean. Setup after the
stage's repair is unchanged (-0.251 ns, TNS -0.497 ns), hold +0.040 ns, with 4,356 hold buffers
against 4,357. These figures are on placement estimates; on global-route parasitics run 25's
clock network delays reached 11 ns, so the budget is judged again on the routed design.

Run 27: the list RAM with 80 um channels
----------------------------------------

Run 27 (branch r27, commit 2808e76; 6 threads) kept the list RAM
mirrored but gave it 80 um to the core's north edge and to the keep-out, which moved it 34 um
down and 40 um west and left 132 um instead of 176 um between it and the stack's top channel. A
first version of the branch turned it R270, so that port 0 would face its readers in the west:
the macro's supply ring then has its met4 sides parallel to the met5 straps, no via joins them,
and the power-grid stage stopped (PSM-0069, "Check connectivity failed on VPWR").

Its tree: -0.156 ns, TNS -0.820 ns, 4,160 hold buffers, registers 6.340 to 7.667 ns (mean
7.044 ns), port registers up to 7.368 ns. Global routing::

    met1            662324        398312           60.14%             3 /  2 / 3117
    met2            708885        399566           56.37%             1 /  5 / 5742
    met3            644016        228947           35.55%             4 /  1 / 929
    met4            407686         91876           22.54%             1 /  4 / 618
    Total          2422911       1118701           46.17%             9 / 12 / 10406
    [INFO GRT-0018] Total wirelength: 10625606 um

Over the list RAM the overflow fell from 3,293 to 2,791 tracks and over the keep-out from 2,498
to 2,009, but over the frame-buffer SRAMs it rose from 646 to 3,456, nearly all from unnamed
logic. As in run 26, the band between the list RAM and the stack is where the readout and the
readers' logic meet, and narrowing it sends their wires over the stack's top row. The main line
keeps run 25's list RAM. Runs 26 and 27 say that the band's height matters more than either of
the list RAM's own channels.
