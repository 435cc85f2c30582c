Run 8: first clock tree
=======================

``make cts`` and ``make timing-reports STAGE=cts`` on the placement of run 7 (clone of commit
6ae8203), in about 15 minutes.

Result
------

==========================  ========  =========  =======================
Mode, corner                WNS (ns)  TNS (ns)   Hold, fast corner (ns)
==========================  ========  =========  =======================
gfec and efec, slow         -0.450    -3.455     +0.068
shift, slow                 +3.776    0          +0.068
==========================  ========  =========  =======================

::

    -0.450   8  43  core_clk_input_012758/A -> _140466_/GATE
    -0.388  17  41  core_clk_input_012758/A -> u_rs_corrector.queue_count[7]/D

The trees themselves are not yet acceptable::

    Clock core_clk
      1.773   network latency u_frame_buffer.capture[3][14]/CLK
      7.385   network latency u_frame_buffer.g_macro[2].ram.macro/clk1
      5.612   skew
    Clock axi_clk
      1.087   network latency u_spare[5].group.flop_0/CLK
      3.981   network latency u_spare[0].group.flop_1/CLK
      2.674   skew

The SRAM clock pins were meant to sit on the leaf of their own read-capture registers, at the same
insertion delay, but macro 2's read clock arrives 5.6 ns after the earliest core flops, and one
spare flop of the axi_clk domain 2.9 ns after the rest. Setup still ends at -0.45 ns; which
paths absorb the late macro clocks was not examined. Sign-off's clock check holds registers on
port paths to within 500 ps of the mean arrival when macros are present, so this tree is
expected to fail it.

Not done: the cause of the late SRAM and spare branches was not traced in this run. Global route
was started on this database; its result is not part of this record.
