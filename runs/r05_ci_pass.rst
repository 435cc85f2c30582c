Run 5: CI through global placement passes
=========================================

``bash .ci/run`` in a clean clone of commit d456357, with the specification's lock beside it, in
20 minutes.

The changes since run 4 were 230 spare groups, the row corrector without a combinational ready
chain, and the shared stage-two tables. Every step passed::

    94 passed in 3.64s                                     (model tests)
    PASS  bench        14 of 14 items passed
    PASS  coverage     lines 98.301 %, branches 96.452 %
    PASS  mutants      all 100 % (30 of 30), control 85 % (17 of 20)
    CI checks passed: constraints in gfec shift, 10 macros, supplies
    PASS spare share: 230 groups, 2070 cells of 99843 instances: 2.07%, target 2 to 2.6%
    PASS spare reach: farthest placeable point (6, 1922) is 95.3 um from a group, limit 100 um
    15 passed, 0 failed                                    (floorplan script)
    PASS  constrained  26 of 26 items passed
    PASS  sdc          33 of 33 items passed
    SIGNOFF PARTIAL                                        (signoff --early)

Synthesis gave 99,853 cells (91,932 without buffers and ties, 1.11 mm2). The floorplan script
derived a die of 3,240 x 2,160 um at 44.2% utilization and a keep-out of 795 x 700 um (7.95%).
The layout picture in doc/layout.png is this run's global placement.

Not checked in this run: timing after placement repair, the clock tree, routing and everything
after it.
