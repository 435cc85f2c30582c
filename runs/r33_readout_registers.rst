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

Detailed route and timing ECO
-----------------------------

Run 33's global route was then routed in detail in its own checkout, with the route, ECO and
finish stages of bbb94ff (the place and tree stages' scripts kept at 5384b71, whose databases
they are), eight threads and ten router passes. The router took 2 h 20 min and left 3,323
violations (2,809 shorts, 514 spacing), against run 32's 2,182; by pass the counts were 58,719,
30,042, 26,668, 8,674, 5,591, 4,700, 4,390, 4,210, 3,970, 3,722 and 3,323.

The timing ECO stage ran on it. On the flow's extraction of the routed database, setup at ss was
-1.692 ns (TNS -23.45 ns) and hold -0.572 ns (the stage reports hold at ss), far better than global route's estimate. Repair
by sizing and pin swaps took setup to -0.784 ns (154 cells sized up, 57 pin swaps, worst
u_bch_row_corrector.zeros_sum[5]), and hold repair put in 59 buffers for +0.050 ns:

::

    [INFO RSZ-0051] Resized 154 instances: 154 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0043] Swapped pins on 57 instances.
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0032] Inserted 59 hold buffers.
    ECO: 3082 nets to route again

Its first detailed route stopped with DRT-1231 on u_rs_locator[4]...entry[44]/RESET_B, and the
stage ended with "DRT-1231 without a new pin", since the stage's log did not yet hold the line
and the lookup had dropped the escapes in the cell's name. Commit fe8f17d reads the pin from the
router's own output and looks the cell up as printed. With it the stage routed that cell's nets
again and went on; the router then worked every violation left by the route stage as well
(16,670 after its first pass, 12,101 after the second). The run was stopped before the ECO's route
and the finish stage were done, so run 33 has no final database and no sign-off run.
