Run 34: chained selects, crossing registers and scan bands inside the stack
=========================================================================

Run 33's global route overflowed by 8,236 tracks, 6,928 of them over the SRAMs. Tracing the nets
in the tiles over the macros showed four causes, each the placer's doing rather than the
router's:

- Each bit of the readout and write-back selects was one cone east of the middle column, with
  the macro index decoded again in every bit (3 to 40 cells a bit). The captures of column 0
  ran along the whole channel to it, and the channels' horizontal tracks ran out.
- Registers between two channels (readout_lower_data, wb_old_data, line_row, wb3_row) sat over
  the middle of the stack, so the repeaters that repair put on their nets stood in a straight
  line across the macros, for example readout_lower_data[2] at (2,099, 549) through a buf_12 at
  (2,110, 982) to rd_data above row 2.
- The scan order ran along 30 um bands across the whole die, so inside the stack every band
  linked the west strip to the column channels and the east channel over the macros: 104 links
  of 300 um or more, 92 mm of scan wire.
- Clock leaves in the 40 um channel above the stack, which stay (see below).

Three commits answer the first three. 56fc205 makes each select an AND-OR chain on one-hot
select registers, merged at each column and then column by column towards the channel's exit,
with a kept net for every partial result. Function and latency are unchanged: the bench passes
16 of 16 (gfec 2,048 and efec 4,544 cycles), coverage and mutants pass with the same two
control survivors as before (the wb3_valid condition on wb_old_flip and abort_tag in the row
syndrome's stop request, both argued unobservable in r13_cut_frames.rst). ab11b12 holds the
crossing registers at the channels' mouths and the stack's west end through global placement
(the plan, section Wires across the stack). e29fa75 gives the stack's row channels and column channels scan
bands of their own.

Run 34 is commit e29fa75 from synthesis to global route in its own checkout, five threads,
beside run 33's detailed route.

=======================================  ==================  ==================
Figure                                   Run 33 (5384b71)    Run 34 (e29fa75)
=======================================  ==================  ==================
Select cells a bit (readout lower)       3 to 20             4
Select cells a bit (write-back lower)    10 to 38            4
Scan links of 300 um or more             104, 92.4 mm        45, 42.5 mm
Placement WNS / hold                     --                  +0.015 / +0.153 ns
Clock tree WNS / TNS                     +0.033 / 0.000 ns   -1.059 / -6.48 ns
Clock tree hold                          +0.057 ns           +0.059 ns
Global route overflow                    8,236               3,248
  over the SRAMs (capacity 0)            6,928               2,132
Global route WNS / TNS                   -2.155 / -141.2 ns  -4.293 / -153.0 ns
Global route hold                        -1.003 ns           -1.756 ns
=======================================  ==================  ==================

Overflow by layer (the router's own table):

::

    met1            483662        308757           63.84%             2 /  2 / 828
    met2            639607        374638           58.57%             1 /  4 / 1451
    met3            644407        288625           44.79%             3 /  1 / 737
    met4            407883        104074           25.52%             1 /  3 / 232
    Total          2175559       1076094           49.46%             7 / 10 / 3248

The tiles over the middle of row 2, which held 1,137 tracks of overflow in run 33, hold none.
What is left lies at the channels' edges (the upper channel about 1,000, the lower and south
channels about 600), round the list RAM (about 700) and along the stack's west edge. No group of
nets stands out any more: the largest, logic to logic, is 448 tile crossings on 51 nets, then the
write-back select registers' inputs (135 on 3 nets). Congestion map: r34_congestion.png.

Timing got worse at global route. The worst path runs from the row corrector's wb_address
through the frame buffer's acceptance logic (wb_ready) and back to the corrector's discard and
outstanding counters (-4.293 ns), behind it writeback_read_enable[0] (-3.64 ns) on the same
wb_ready and decoded_row (-2.05 ns). The launch is 9.140 ns into the tree and the capture
6.225 ns, and a 2 ns hold buffer from the tree stage sits on wb_address[0]. The clock report of
the global route (make clock-report's script, estimated parasitics) gives core_clk registers a
mean of 7.507 ns at ss but a latest of 10.352 ns: 552 registers arrive at 8.5 ns or later, nearly all
on gated branches whose own subtree is deep (row_address behind one gate at 10.35 ns). Those are
the late branches that the tree stage cannot pull in with delay cells. The handshake needs a
register stage or its two ends beside each other, and the late branches need their gates'
subtrees rebuilt; neither is done.

Detailed route
--------------

Run 34 was then routed in detail with ten passes at eight threads (1 h 47 min, beside run 33's
ECO and two CI rehearsals). It left 825 violations (651 shorts, 174 spacing), against 2,182 for
run 32 and 3,323 for run 33 after the same number of passes:

=========  ========  ========
Pass       Run 33    Run 34
=========  ========  ========
first      58,719    53,039
third      26,668    21,114
fifth      5,591     1,932
last       3,323     825
=========  ========  ========

Nearly half of what is left (about 390) lies round the list RAM, over x = 1,680 to 1,920 um and
y = 1,680 to 2,160 um, about 190 over the middle column's south and middle macros (x = 1,920 to
2,160 um), and 67 in the south-west corner of the stack. The layout picture of the routed
database is r34_route.png.

The route stage skipped antenna repair, since violations were left. The ECO and finish stages
had started when the run was stopped, so run 34 has no final database, no extracted timing and no
sign-off run. Not run on run 34: the sign-off run and the project's own checks.

