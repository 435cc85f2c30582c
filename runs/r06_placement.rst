Run 6: first placement with repair
==================================

``make place`` on the RTL of commit 9956bed, with the flow of commit 6ae8203 (the placement
fixes below were found in this run's first attempts).

Placement repair stalled
------------------------

The first attempt never left repair_design's first iteration. A stack of the stalled process
showed ``ReduceToPiElmore::reduceElmoreDfs`` under ``estimateWireParasiticSteiner``: every edit
of the 25,747-pin scan_en net (and the 4,649-pin core reset) estimated its wire load again, which
grows with the square of the pins. A placed buffer tree on each non-clock net with more than 500
loads (flow/fanout.tcl) let repair_design finish in about 15 minutes::

    Buffer tree: scan_en, 25747 pins, 314 leaf and 23 branch buffers
    [INFO RSZ-0038] Inserted 12058 buffers in 11398 nets.
    [INFO RSZ-0039] Resized 12837 instances.

Timing repair then reported 13,951 failing endpoints, nearly all scan-enable pins timed against
the functional 6 ns input budget. scan_en and scan_mode are false paths during functional
repair, and shift mode still times them. A later attempt failed legalization
(``DPL-0011 Padding check failed``) on the middle SRAM row, which sits off the site grid, so rows
now stop 1 um short of each macro.

Result
------

=============================  ==========  =========  ============================
Mode, corner                   WNS (ns)    TNS (ns)   Hold, fast corner (ns)
=============================  ==========  =========  ============================
gfec and efec, slow            -1.466      -14.81     +0.140 (ideal clocks)
shift, slow                    +3.475      0          +0.153 (ideal clocks)
=============================  ==========  =========  ============================

The eight worst endpoints (-1.466 to -0.870 ns) start at ``u_frame_buffer.write_macro[3]`` and
end at ``u_bch_row_corrector.write_pending[...]``, 17 logic levels: the frame buffer's
write-back ready ran back through the corrector's merge, column, fetch and pick stages into a
128-bit prefix that synthesis built from OR3 and OR4 cells of about 1 ns each. The next worst is
``u_rs_corrector.pipe_col[3]`` to ``queue_entry[89]`` at -0.196 ns, mostly buffering.

Utilization by region after placement: west strip 48.2%, north band 54.7%, east strip 1.8%,
channels 21.2%. Synthesis with ABC's delay target at 8,000 or 6,000 ps gave the same netlist as
at 12,003 ps, so the paths had to be fixed in the RTL.

Fix
---

Commit d456357 took the ready chain out of the corrector's stages, and commit 20b0748 splits both
128-bit pending masks into groups of 32 with a slot each, since the unit alone, placed and
repaired, still showed 13 OR levels on the stage-two fix mask.
