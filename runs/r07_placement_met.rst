Run 7: placement within the target
==================================

``make place``, ``make timing-reports STAGE=place`` and ``make image STAGE=place`` in a clean
clone of commit 6ae8203 (RTL of commit 20b0748, the row corrector with grouped picks).

Result
------

::

    Floorplan: cell area 1263008 um2, die 3240 x 2160 um
    Floorplan: cell area 1263008 um2, placeable 2844542 um2, utilization 44.4%
    Floorplan: keep-out 795 x 691 um, 7.85% of the outline
    [INFO RSZ-0038] Inserted 12293 buffers in 11639 nets.   (repair_design, +5.8% area)
    final |  74 | 528 | 160 | 0 | 108 | +0.1% | -0.197 | ... | u_rs_corrector.queue_count[7]
    Region utilization (standard-cell area over row area):
      west strip     565604 um2 of   1194347 um2   47.4%
      north band     794504 um2 of   1477066 um2   53.8%
      east strip       5117 um2 of    237106 um2    2.2%
      channels       149739 um2 of    689514 um2   21.7%

==========================  ========  =========  ===========================================
Mode, slow corner           WNS (ns)  TNS (ns)   Hold, fast corner, ideal clocks (ns)
==========================  ========  =========  ===========================================
gfec (same SDC as efec)     -0.372    -6.938     +0.152
efec                        -0.372    -6.938     +0.152
shift                       +3.229    0          +0.152
==========================  ========  =========  ===========================================

Timing repair's last line gave -0.197 ns; the timing report, made afresh from the saved
database after detailed placement, gives -0.372 ns, and the report is the figure of record. The
difference was not looked into. The worst endpoints all lie in the GFEC
corrector::

    -0.372  17  24  u_rs_corrector.pipe_col[8] -> u_rs_corrector.queue_count[7]
    -0.306  13  21  u_rs_corrector.pipe_col[8] -> u_rs_corrector.queue_entry[711]
    -0.224   7  33  (buffer tree) -> frame_solve_s5[0]

Against run 6 the row corrector no longer appears, and WNS moved from -1.466 to -0.372 ns, within
the target of about -0.6 ns at placement. The remaining paths are the corrector's queue count
update behind a 17-level compare of the read position; they are the next RTL or placement work
before the clock tree. The east strip is nearly empty, since the egress is small; the
floorplan gives most of the side width to the west strip.

Not run: the clock tree, routing and everything after them. Hold is with ideal clocks. The
picture in doc/layout.png is this run's placement.
