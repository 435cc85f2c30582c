Run 4: first CI run through global placement
============================================

``bash .ci/run`` in a clean clone of commit 202cec3, with the specification's lock beside it.

Result
------

The model tests, lock, design, bench, coverage and mutants passed, and so did the flow's
constraint, macro and supply checks and ``signoff run --early``. The floorplan script failed one
item::

    FAIL spare share: 210 groups, 1890 cells of 99575 instances: 1.90%, target 2 to 2.6%
    PASS spare reach: farthest placeable point (2306, 1884) is 96.4 um from a group, limit 100 um
    14 passed, 1 failed

    PASS  constrained  26 of 26 items passed
    PASS  sdc          33 of 33 items passed
    PASS  placement    2 of 2 items passed
    SIGNOFF PARTIAL

Synthesis gave 99,585 cells (91,709 without buffers and ties) and 1.10 mm2. The floorplan script
derived a die of 3,225 x 2,150 um at 45.0% utilization, with the keep-out 800 x 689.6 um (7.96%
of the outline). The whole run took 25 minutes.

Fix
---

The spare groups were sized for a reach of 100 um, which 210 groups meet, but the share of
instances fell just under 2% once the design shrank to 99,585 cells. SPARE_GROUPS became 230.
