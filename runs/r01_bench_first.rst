Run 1: first bench run on the whole design
==========================================

``signoff run signoff/fecrx.toml --only lock,design,bench`` on commit 65134c8, the first commit
with every unit and the top.

Result
------

Eight of the ten runs passed. Two failed, both on the design::

    FAIL  bench  12 of 14 items passed
    mode_changes: assertion fecrx_list_ram.sv client_collision at core cycle 24,061
    resets: client_valid 0 where frame 3 word 0 is expected, cycle 13,808

Diagnosis
---------

mode_changes started a GFEC frame 2,540 idle cycles after an EFEC frame. That is late enough for
its output not to overlap the EFEC frame at the client, so the drop rule of the time delivered
it. Its correction lists, however, are written from the end of its first row, while the EFEC
frame's stage-two locators are still read for its last row, so both modes used the list RAM in
the same cycles. The plan had assumed that the two never meet, which holds only for back-to-back
frames.

resets started a frame in the first cycle after core_rst_n rose. The reset synchronizer releases
the core two cycles after the port, so the frame began while the ingress was still in reset. The
interface specification had not stated the release delay. The same applied to the AXI side,
whose ready signals rise two to three axi_clk cycles after axi_rst_n, and to events that arrive
in that window.

Fix
---

The drop window became L_E less one row (3,524 cycles after the last word of an EFEC frame), so a
GFEC frame whose lists could meet the EFEC frame's locators is dropped. Back-to-back traffic
drops the same single frame as before. The interface specification now gives both release
windows, and the bench follows it (commit c23f2d4).

============  ==============  ==============
Figure        Before          After
============  ==============  ==============
bench runs    8 of 10 pass    10 of 10 pass
client_gbps   2.666           2.666
latency       2,048 / 4,544   2,048 / 4,544
============  ==============  ==============
