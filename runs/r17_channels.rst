Runs 17 and 18: routability-driven placement and wider channels in the stack
============================================================================

Both runs start from run 16's synthesis and scan insertion (commit 0c9ff83's RTL) and take
``make cts`` and then ``make grt`` in clean worktrees, side by side on eight threads each.

- Run 17 (d554c46): global placement is routability-driven; the floorplan is run 16's.
- Run 18 (7e32af9): the same, with 100 um channels between the stack's rows and 80 um between
  its columns. The floorplan's utilization rises from 44.8% to 48.6%, the keep-out becomes
  895 x 622 um (7.95%), and the north band loses 80 um of height.

Routability-driven placement inflated cells by 4.2% of their area in its first round, where its
own estimate counted 48% of the tiles over capacity::

    [INFO GPL-0041] Total routing overflow: 2037.4144
    [INFO GPL-0042] Number of overflowed tiles: 70432 (47.98%)
    [INFO GPL-0051] Inflated area:               54320.438 um^2 (+4.21%)

=============================  =================  =================  ==================
                               Run 16             Run 17             Run 18
=============================  =================  =================  ==================
Placement WNS, hold (ns)       -0.037, +0.154     -0.009, +0.153     +0.041, +0.154
Repair buffers                 5,361              5,816              5,988
West strip, north band         44.9%, 43.2%       46.2%, 42.6%       49.1%, 45.8%
Tree WNS, hold (ns)            +0.007, +0.076     -0.000, +0.077     -0.004, +0.066
Hold buffers                   3,769              4,020              4,176
core_clk registers, ss (ns)    6.12 to 7.12       6.65 to 7.82       6.12 to 7.63
Port registers, ss (ns)        6.54 to 7.03       6.70 to 7.72       6.50 to 7.40
=============================  =================  =================  ==================

The port registers of runs 17 and 18 end 0.59 and 0.70 ns after core_clk's mean, against the
500 ps that a design with macros may have; the tree is no better balanced than run 16's.

Global routing with the flow's adjustments and 30 extra iterations, both runs in about 50
minutes::

    run 17                                         run 18
    met1   511104  414648  81.13%  overflow 24932   510997  413249  80.87%  overflow 20038
    met2   601483  511792  85.09%  overflow 27915   599950  503748  83.96%  overflow 26791
    met3   645516  436375  67.60%  overflow  6660   644413  439852  68.26%  overflow  6673
    met4   408908  229345  56.09%  overflow  5384   407886  220530  54.07%  overflow  5479
    Total wirelength: 15030546 um                  14909471 um

Run 16 left 68,532 tracks, run 17 64,891 and run 18 58,981. In the sampled report the tiles
without capacity (over the SRAMs and the keep-out) still hold 81% (run 17) and 74% (run 18) of
the overflow. The congestion map of run 18 (r18_congestion.png) is dark over the whole west strip
and north band, and the stack's row channels show lighter than the logic regions.

So neither change is enough. Routability-driven placement gained 5%, since its own estimate finds
half the die over capacity and has nowhere to move cells to; wider channels gained another 9%,
at the cost of the utilization target. The logic regions' wiring after repair and the tree is
the larger part of what is left: a first global route of the placement before repair and the
tree, at the stock adjustment, had left the west strip almost free (runs 14 and 16). The next
runs have to cut wires rather than move them: the scan chains re-stitched in the tree's order
(2,842 of run 16's 3,769 hold buffers sit ahead of a scan input), fewer repair buffers on nets
that cross the stack, and the tree's branches kept out of the stack's channels.

Both flow changes stay on the main line, since each lowered the overflow. The global-route
stages were stopped after their reports; detailed routing did not start.
