Run 14: slew limit, the stack against the east edge, and the wires that cross the SRAMs
=======================================================================================

``make grt`` in a clean worktree, first on commit 417255f and then, from global placement on, on
commit 5655970. The changes against run 12:

- Synthesis maps unpacked arrays to registers after a flat reading of the RTL, so that each
  element keeps its name (bank1[lane][bit], and row_solve_s1 for element 0).
- The SDC's transition limit for the whole design is the cells' own 1.5 ns; the flow's SRAM view
  holds the address and mask pins to 0.75 ns.
- The SRAM stack stands against the core's east edge on a fixed 3,240 x 2,160 um outline, and the
  west strip takes the width of the old east strip.
- Global placement at a target density of 0.45; from 5655970, each cell on a net to one SRAM
  signal pin is held beside that pin during global placement.

Register names
--------------

sign-off's rtl check on this run's global placement (a trial configuration pointing at it):

.. code-block:: text

    PASS  rtl          7 of 7 items passed, 1374 s
            note: not a full proof: 10 of 75418 compare points rest on 20000 random cycles

Run 11's netlist had failed the same check on 160 registers of unpacked arrays.

Electrical repair
-----------------

With the design-wide limit at 0.75 ns (run 12) repair found 13,621 slew violations and inserted
13,270 buffers. At the cells' own limit it finds 6,766 and inserts 4,949 (5655970); the rest are
nets whose slew passes 1.35 ns, the limit less the 10% margin.

Congestion probes
-----------------

``make congestion-probe STAGE=global`` routes the global placement with five congestion
iterations. Its report lists each overflowing tile with the nets through it; a short script
sorted them by region (macro, channels, strips) and by net.

Overflowing tiles by region, in tracks (the report's tiles summed by where their centre lies):

=======================================  =========  ==========  ========  ===========  ===========
Global placement probed                  Over SRAM  Channels    West      North band   Keep-out
=======================================  =========  ==========  ========  ===========  ===========
run 14, 417255f, flow adjustments        14,983     2,318       851       588          8
run 14, 5655970, stock 0.2               14,477     2,366       190       504          569
run 15, c1d6132, stock 0.2               --         --          --        --           --
run 16, 0c9ff83, stock 0.2               15,568     2,868       150       675          1,415
=======================================  =========  ==========  ========  ===========  ===========

On 417255f, 407 nets made the overflow over the SRAMs, led by the macros' read data (2,578 tile
crossings), their write data (1,632) and the capture registers (1,221). The placer had put about
a third of the capture registers and write-data muxes in the channel on the far side of their
macro. Holding them beside their pins (5655970, 873 cells) moved the crossing to the capture
registers' loads (6,190 crossings): every write-back read its old word on port 1 and wrote it on
port 0, on the opposite edge, and the two 9:1 selects sat in the upper inner channel, between the
two channels that hold the capture registers.

Run 15 (c1d6132) reads the write-back's old word on port 0 instead, into a second capture register
beside port 0. Its probe stopped with a router error (below) after writing its report, which
holds one corrupt tile, so its totals are not given; its nets still counted 3,660 crossings on those registers and 2,123 on port 1's,
now all in the selects. Run 16 (0c9ff83) splits each select into one kept part per channel, so
only 32 bits of each cross the stack. Capture crossings fell to 729; what crosses now is the
broadcast of the line data, rows and flips to the write pins of all nine macros, the parts of the
selects, and the select registers' inputs (about 350 nets). Each crosses 60 to 130 tiles of
macro, so the total over the SRAMs stays near 15,000 tracks after five iterations.

The probe of run 15, and one of run 14 at the flow's adjustments, stopped with a router error
after writing the report::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (375, 131) usage=65535 limit=3000

A usage of 65535 is a 16-bit count that went below zero. It was seen only on global placements,
whose clock, scan-enable and reset nets are not yet buffered, and never in the global-route stage.
It was not followed up.

Placement, tree and global route of run 14
------------------------------------------

=============================  ========  ========  =========  =======================================
Stage (5655970)                WNS (ns)  TNS (ns)  Hold (ns)  Notes
=============================  ========  ========  =========  =======================================
placement                      -0.006    -0.006    +0.154     4,949 repair buffers; 873 cells held
tree, before repair            -1.601    -109.1    -0.576     worst at a clock gate's enable
tree, after repair             -0.082    -0.082    +0.067     3,169 hold buffers
=============================  ========  ========  =========  =======================================

After placement the west strip is 44.9% full, the north band 43.2% and the channels 18.6%. The
tree at the slow corner: core_clk registers from 5.77 to 6.94 ns (mean 6.35 ns, run 12: spread
1.45 ns), axi_clk registers at a mean of 6.49 ns (run 12: 0.46 ns after core_clk's mean), SRAM
clock pins from 6.00 to 6.92 ns.

Global routing with the flow's adjustments and 30 extra iterations took 55 minutes::

    [INFO GRT-0096] Final congestion report:
    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            511488        405294           79.24%             6 /  2 / 20286
    met2            601483        512423           85.19%             2 /  6 / 33935
    met3            645516        447650           69.35%             7 /  2 / 8477
    met4            408908        241377           59.03%             2 /  5 / 7895
    [INFO GRT-0018] Total wirelength: 15160121 um

That is 70,593 tracks of overflow, against 102,291 in run 12. The congestion map
(r14_congestion.png) is dark over the whole west strip and most of the north band, and only
the stack's east channel and the die's edges have room. The probes of the global placement found
the west strip nearly free of overflow (150 to 850 tracks); electrical repair, the tree (1,522
clock buffers for 24,762 registers on met3 and met4), the branch delay cells and 3,169 hold
buffers bring it to the dark map. The stage's repair on routed estimates was stopped, and
detailed routing did not start.

So two causes remain. The wires that cross the stack, fewer since run 16, must still run around
the macros, and the logic regions' own wiring after repair and the tree exceeds met1 to met4 at
the flow's adjustments.

Tree and global route of run 16
-------------------------------

Run 16 (0c9ff83) meets setup and hold after the tree on placement parasitics: WNS +0.007 ns,
TNS 0, hold +0.076 ns, with 5,361 repair buffers and 3,769 hold buffers (2,842 of them ahead of
a scan input). core_clk's registers spread 1.00 ns at the slow corner (6.12 to 7.12 ns), and
axi_clk's mean is 0.17 ns after core_clk's. Global routing, with the flow's adjustments and with
the stock 0.2 on every layer (a probe of the tree's database), both with 30 extra iterations::

    flow adjustments                  stock 0.2
    met1    511980  401269  78.38%    771060  530746  68.83%   overflow 24966 / 16945
    met2    601483  496774  82.59%    750040  553973  73.86%   overflow 29782 / 20134
    met3    645516  431641  66.87%    568492  303738  53.43%   overflow  8036 /  3670
    met4    408908  226967  55.51%    354863  149534  42.14%   overflow  5748 /  2313
    Total wirelength: 14711214 um     14288402 um

68,532 and 43,062 tracks of overflow. The report lists at most 10,000 tiles in each direction,
so it is a sample: in it, 80% (flow) and 89% (stock) of the overflow lies in tiles with no
capacity, over the SRAMs and the keep-out, and most of that more than 35 um inside a macro.
The nets there are now mostly repair-buffer nets (12,321 crossings in the stock probe), clock
nets and the stack's own nets. Many join two points of one row channel or a row channel and a
column channel, which an L-shaped route along the channels would join, so the channels were full
rather than the nets forced across. The congestion map of the stock probe
(r16_congestion_stock.png) is darkest in the south-west of the west strip, over the stage-two
update array and the stage-one syndromes.

Two changes follow, each in a run of its own: routability-driven global placement (run 17,
d554c46) for the south-west, and 100 um row channels with 80 um column channels (run 18,
7e32af9) for the stack. The wider channels take 80 um of the north band's height and 40 um of
the west strip's width, and the floorplan's utilization rises from 44.8% to 48.6%.

Not run
-------

Detailed routing, GDS and the sign-off run. Run 15 was stopped after global placement, once its
probe had shown the selects.
