Runs 19 to 22: wire length, the list RAM and what still crosses the macros
==========================================================================

Run 19 rebuilt commit 0f22f64 on a new machine with ``make grt``. It gave run 18's figures through
the tree (placement WNS +0.041 ns, 5,988 repair buffers, tree WNS -0.004 ns, hold +0.066 ns), so
its global route was stopped and run 18's overflow of 58,981 tracks stands for that commit.

Where the wire went
-------------------

Run 18's global route laid 14.9 m of wire, while the global placer reported a half-perimeter of
5.2 m. A short script summed each net's minimum spanning tree on run 19's databases (9.6 m after
global placement) and split it by driver, fanout and length. Two items that the placer never sees
stood out:

- Scan chains are stitched after global placement, and their links came to 1.525 m, a mean of
  59 um. The 460 spare flops were stitched where the placer had left them and then moved to their
  grid sites, so their links averaged 890 um (0.41 m). The 120 um bands of the serpentine gave a
  mean vertical step of about 40 um.
- ABC's fanout buffers: the synthesized netlist holds 7,666 buf_1 cells, and after global
  placement 1,683 of their nets spanned 400 um or more, 1.5 m of the 2.7 m of half-perimeter in
  such nets. The placer sees each buffer's net on its own and cannot gather a buffered fanout
  tree's loads.

Commit 667596f removes the synthesis buffers before global placement (buffers on port nets stay),
places the spare groups before stitching, and stitches in 30 um bands, the shortest of the
heights from 12 to 120 um on run 19's placement. Run 20 took these changes from run 19's floorplan.

=================================  ==============  ==============
After placement                    Run 19          Run 20
=================================  ==============  ==============
Synthesis buffers removed          0               7,712
Repair buffers                     5,988           7,044
Scan links                         1.525 m         0.485 m
Spanning trees of all nets         9.71 m          7.19 m
WNS, hold (ns)                     +0.041, +0.154  -0.035, +0.154
=================================  ==============  ==============

Global routing of run 20, with the flow's adjustments and 30 extra iterations::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            510784        340830           66.73%             5 /  1 / 9326
    met2            599950        383963           64.00%             1 /  5 / 11033
    met3            644413        283282           43.96%             6 /  1 / 2029
    met4            407886        120664           29.58%             1 /  5 / 967
    Total          2163033       1128739           52.18%            13 / 12 / 23355
    [INFO GRT-0018] Total wirelength: 10811120 um

The wire fell from 14.9 to 10.8 m and the overflow from 58,981 to 23,355 tracks. The router's
report (19,518 tiles, nearly all of the overflow) puts nothing in the west strip and 555 tracks in
the north band. The rest lies over the SRAMs (12,339), the list RAM (3,919), the keep-out (3,704)
and in the stack's channels (2,289).

run 20's removal of synthesis buffers also removed the buffer that alone keeps the B0 hook net
u_regs.irq_hook_spare: remove_buffers ignores a net's dont_touch. Commit ad585f2 keeps the
buffers on both hook nets and fails the stage if either is lost (7,711 buffers removed).

The list RAM
------------

In run 20 the list RAM stood 60 um above the stack, between the north band and the keep-out, with
the readout above and west of it. Nets between the readout and the stack, and between the
stage-two search and the egress, ran straight across it (for example a 490 um net from
u_bch_frame_search.root_mask[25] at x = 2,306 um to its driver at x = 1,816 um, through the
macro at the same height). Commit a7f59a1 mirrors the list RAM and puts it against the core's
north edge, which leaves about 170 um of rows between it and the stack's channel, and moves the
client pins into the 280 um of the east edge just below the keep-out.

Run 21 took that floorplan on top of commit 667596f, from run 20's synthesis, and was stopped in
placement, together with run 20's first tree, by a kill aimed at run 19's make that matched all
three; run 20 was resumed from its placement. Run 22 is commit a7f59a1 (which holds ad585f2) from
run 21's floorplan.

=================================  ==============  ==============
                                   Run 20          Run 22
=================================  ==============  ==============
Floorplan utilization              48.6%           48.8%
Placement WNS, hold (ns)           -0.035, +0.154  +0.049, +0.154
West strip, north band, channels   49.0, 44.4,     48.9, 44.5,
                                   16.6%           16.1%
Tree WNS, hold (ns)                -0.749, +0.070  -0.380, +0.074
Hold buffers                       3,978           4,705
Overflow (tracks)                  23,355          20,418
Wire length                        10.81 m         10.88 m
Over the SRAMs, list RAM,          12,339, 3,919,  8,178, 4,235,
keep-out, channels (sample)        3,704, 2,289    5,151, 1,834
=================================  ==============  ==============

Run 22's global route::

    met1            510547        343273           67.24%             4 /  2 / 8255
    met2            599952        381014           63.51%             1 /  7 / 9367
    met3            644500        299127           46.41%             6 /  1 / 1984
    met4            407886        116647           28.60%             1 /  3 / 812
    Total          2162885       1140061           52.71%            12 / 13 / 20418

Less crosses the SRAMs, but the list RAM's share did not fall and the keep-out's rose, now that
the readout sits west of the list RAM and the client pins are at the keep-out's corner. The
logic regions use about two thirds of met1 and met2 and hold under 4% of the overflow. What is
left are a few hundred nets that each cross 80 to 130 tiles of macro or keep-out. Most of them
run between cells in the stack's channels and cells outside it: the channels hold 5,027 cells
(run 22 after the tree), of which 1,402 are repair buffers on long wires (buf_16 and buf_12, 20,600
um2, the largest share), 1,517 unnamed logic cells and 325 registers of the row corrector, the
egress and the row syndromes, beside the frame buffer's own 630 registers. The repair places those
buffers along trees that ignore the macros.

Timing and the tree
-------------------

Run 20's worst path after the tree (-0.749 ns) runs between two row-corrector registers whose
clocks arrive 1.46 ns apart. The clock report of run 20 gives 1.792 ns between the earliest and
latest core_clk register at the slow corner (5.857 to 7.649 ns), and run 22's 1.555 ns; its port
registers end 0.86 ns after the mean, where 500 ps is allowed. Arrivals follow the floorplan: the
free registers in the stack's east half and at the east edge arrive 0.4 to 0.6 ns after those in
the west strip. A trial that padded each free leaf toward the 90th percentile of the arrivals
(1,204 delay cells on run 20's tree) left the spread at 1.792 ns and widened the port registers'
from 0.763 to 0.942 ns, since the earliest registers sit behind clock gates or on buffers that
also feed other branches. It did not enter the flow. A tree built on run 22's placement without the builder's clock-net
repair (-repair_clock_nets) came out the same to the picosecond (-0.380 ns, 4,705 hold buffers,
free registers' mean 6.690 ns), so that repair added nothing to the spread. The builder makes one
tree for the 585 clock-gate copies, which it treats as macros and clusters four at a time over up
to 1,366 um ("Macro sinks will be clustered in groups of up to 4 and with maximum cluster diameter
of 1366.2 um"), and another for the 11,125 registers on the ungated clock.

The global-route stage repairs timing on global-route parasitics. Its first line was -7.848 ns
in run 20 and -8.449 ns in run 22 (at rd_data[13], the frame buffer's readout select), against
-0.749 and -0.380 ns on placement parasitics. Both stages were stopped after more than half an
hour of repair. A probe that routed run 22's tree with the same adjustments but only five
congestion iterations, then timed it on global-route parasitics, gave -0.91 ns, on the row
corrector's path with the skew above. So the thirty iterations of the stage send some nets of
the readout select on long detours round the macros, which cost seven nanoseconds. The worst
path of the thirty-iteration route, from the same probe with ``-critical_nets_percentage 10``
(which changed neither the route nor its overflow of 20,418 tracks), shows one such net: a
capture register of macro 8 drives 1.59 pF into one input of the select::

     2    1.592    0.996    1.306    9.092 v u_frame_buffer.capture[8][13]$_DFFE_PP_/Q (sky130_fd_sc_hd__sdfxtp_4)
     1    0.008    2.212   10.889   19.981 ^ _097125_/Y (sky130_fd_sc_hd__a222oi_1)
     ...
                                    -8.449   slack (VIOLATED)

The runs before 20 were stopped after their congestion reports, so no figure on global-route
parasitics exists for them.

Other routers and settings
--------------------------

The router's CUGR mode (global_route -use_cugr) routed run 22's tree in 55 s, and reported
59,956 of 109,407 nets with overflow ("Total wire overflow: 105374", its own measure, in which the
flow's layer adjustments are not applied). It was not pursued.

A probe of run 22's tree with lower adjustments on met1 and met2 (0.30 and 0.25 in place of 0.45
and 0.35, met3 and met4 at 0.10, 30 extra iterations) left 12,176 tracks::

    met1            663301        400534           60.38%             4 /  2 / 4591
    met2            709038        393323           55.47%             1 /  6 / 6143
    met3            644500        235058           36.47%             4 /  1 / 905
    met4            407886         89616           21.97%             1 /  4 / 537
    Total          2424725       1118531           46.13%            10 / 13 / 12176

The adjustments reserve met1 and met2 for the detailed router's access to cell pins, which the
logic regions still need, and the overflow that remains is still over the macros, so the flow
keeps 0.45 and 0.35 until the crossings are cut.

Not done
--------

Detailed routing did not start: overflow and timing both stand in the way. A region adjustment
of the global router (set_global_routing_region_adjustment) was tried on run 20's tree to give
the stack's sparsely filled channels more of met1 and met2. It lowered the capacity further
instead (met1 from 510,784 to 486,002) and turned met2's into a wrapped count (9,029,730), so it
was not used.
