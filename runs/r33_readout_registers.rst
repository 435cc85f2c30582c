Run 33: readout select registered in each channel
==================================================

Run 31's worst setup path at sign-off (-3.926 ns at ss) and run 32's worst at global route
(-3.831 ns) end at rd_data. The select of frame-buffer macros 6 to 8 sits with their capture
registers above stack row 2, and rd_data sat in the channel between rows 0 and 1, so the path
ran down the stack through 24 repeaters. Commit 5384b71 registers each channel's part of the
select in that channel and ORs the two into rd_data a cycle later. The buffer's read latency goes
from four to five cycles and the mask latency from two to one, so the client latency is the same.
The bench passed 16 of 16 (gfec 2,048 and efec 4,544 cycles), as did the infrastructure, GFEC
and stage-two unit benches.

Run 33 took that RTL from synthesis to global route in its own checkout (five threads, beside
run 32). The placer put rd_data above the stack (median y = 1,518 um, run 32: 636 um) and the
egress in the north band, next to the client pins.

=======================  ==================  ==================
Figure                   Run 32 (c55f4bb)    Run 33 (5384b71)
=======================  ==================  ==================
Placement WNS            -0.060 ns           +0.017 ns
Clock tree WNS / TNS     -0.986 / -13.96 ns  +0.033 / 0.000 ns
Clock tree hold          +0.074 ns           +0.057 ns
Global route overflow    5,135               8,236
  over the SRAMs         4,071               6,928
Global route WNS / TNS   -3.831 / -210.5 ns  -2.155 / -141.2 ns
Global route hold        -0.666 ns           -1.003 ns
=======================  ==================  ==================

Slack at global route is on the router's estimated parasitics at the slow corner. The rd_data
endpoints are gone from the worst paths. The worst now are the write-back counts
(u_bch_row_corrector.ones_sum[5] at -2.15 ns, zeros_sum at -2.00 ns), which also stand in run 32
at -3.30 ns, and u_egress.count3_zeros.

Global routing got worse. The overflow over the middle column's macros in rows 1 and 2 rose
(up to 276 tracks in one 120 um tile), and the nets in those tiles are, by tracing each one
through its buffers to registers: the readout captures to the lower select (846 tracks on
15 nets), line_row to the nine port 0 address muxes (402), the write-back captures (341 and 145),
readout_lower_data to rd_data (278 and 204), and the rd_row address to the macros (148). The
lower part's 32 bits now cross rows 1 and 2, as the upper part's did in run 32, so the new
registers do not remove a crossing; why the total rose by 3,100 tracks was not traced further.
Congestion map: r33_congestion.png.

Run 33 stopped at global route; it was not routed in detail or signed off. The RTL change stays,
since it takes the rd_data class out of the timing report. The stack's crossings are the next
work: the line row and read row to every macro, and the two selects, each registered at its
macro row, so that one signal a bit crosses a row.
