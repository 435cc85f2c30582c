Integration notes
=================

Qujing-FECRX is delivered as one hard block, ``fecrx``, in two steppings: A0, and B0, its
metal-only stepping. These notes give what the chip team needs beyond the interface
specification.

Hand-off views
--------------

``make handoff`` writes, for each stepping, into build/handoff/a0 and build/handoff/b0:

=====================================  =====================================================
File                                   Contents
=====================================  =====================================================
fecrx.gds                              layout, streamed with the kit's cell and SRAM layouts
fecrx.lef                              abstract: outline, pins, obstructions outside the keep-out
fecrx.v                                final netlist, without fill, tap and spacer cells
fecrx_slow.lib, fecrx_typical.lib,     timing models at ss 1.60 V 100 C, tt 1.80 V 25 C and
fecrx_fast.lib                         ff 1.95 V -40 C, each written in a session of its own
fecrx_slow.spef, fecrx_typical.spef,   parasitics with the kit's maximum, nominal and
fecrx_fast.spef                        minimum extraction rules
fecrx_gfec.sdc, fecrx_efec.sdc,        constraints of the two functional modes and scan shift
fecrx_shift.sdc
=====================================  =====================================================

The timing models leave out the driving cell at the inputs and the clocks' source latency,
which belong to the chip's timing. The SRAMs inside have a typical view only (see Memories and
power).

Clocks
------

core_clk runs at 83.31 MHz, the line clock divided by 32. axi_clk must be core_clk divided by two,
with rising edges aligned, and the chip's clock tree must bring the two ports' rising edges within
0.05 ns of each other, in either direction. Paths run directly between the two clocks both ways
(CONTROL.MODE into the core, the core's event counters into the register block), with no
synchronizer, and the constraints take the edges at the two ports as coincident. A skew either way
comes off the hold margin of the paths that run one way, and only the 0.05 ns hold uncertainty
covers it. The hand-off Liberty models carry no path between the two clocks, so the chip checks the
skew in its flat timing with the block's netlist and parasitics. Both clocks are buffered inside
the block from their ports.

Resets
------

core_rst_n and axi_rst_n are asynchronous active-low resets. Each is released through a two-stage
synchronizer inside the block, so either may come from any source. Each can be used alone: a core
reset leaves the registers and AXI access alone, and an AXI reset leaves the decoding alone.

Port timing
-----------

===============  ==========================  ===========================================
Ports            Clock                       Budget inside the block
===============  ==========================  ===========================================
line_*           core_clk                    input arrives 4.8 ns after the edge
client_*         core_clk                    output needed 5.4 ns before the edge
s_axi_*, irq     axi_clk                     12 ns of the 24 ns period, in and out
scan_*           both                        6 ns in and out; 20 ns in scan shift
===============  ==========================  ===========================================

The AXI ready outputs depend only on the slave's registers, so the chip may connect the slave to
an interconnect without a register slice.

Memories and power
------------------

The ten SRAMs have a typical Liberty view only. Timing through them at the slow and fast corners
uses that view with a 10% derate, and is an estimate. The static IR-drop analysis assumes 4 mW in
each SRAM, also an estimate.

The block has one supply pair, VPWR and VGND, which also serve the SRAMs' vccd1 and vssd1. Its
grid runs on met4 (vertical straps) and met5 (horizontal straps), with the standard-cell rails on
met1; signals use met1 to met4 only. The chip feeds the grid where the met5 straps meet the
block's west and east edges; the IR-drop figures of the README are for that feed.

Keep-out
--------

The north-east corner of the block, x = 2,205 to 3,240 um and y = 1,618.1 to 2,160 um from the
block's origin (1,035 x 542 um, 8.0% of the outline), is kept free below met5 for the chip's
process monitor: no cells, pins or wires on met1 to met4. The chip may route over it on met5 only
where the block's own met5 straps leave room. The abstract obstructs the outline less this corner
on every layer it uses, and the met5 straps, which cross the corner, stand in it as supply pins.
``make handoff`` holds each abstract to the keep-out box (scripts/check_abstract.py).

Spare groups
------------

268 spare groups stand on a grid over every row, the channels of the SRAM stack included, each
with a tie cell, two scan flops (sdfrtp_1), a mux2, a nand2, a nor2, an xor2 and two inverters,
so that every placeable point is within about 100 um of one (the README gives the measured
figure); the ten nearest the axi_clk registers are clocked by axi_clk, the others by core_clk.
Their inputs are tied, and their flops are stitched into the scan chains of their clock. B0's two
changes take the spare gates nearest the pins they join, and the ECO's log names each; in the
layout of 230 groups they used 32 of the 1,840 spare cells, in 15 groups.

B0 stepping
-----------

B0 differs from A0 in two ways, given in the interface specification (B0 stepping): a GFEC
codeword with exactly eight solved errors is passed unchanged and counted as uncorrectable, and
STATUS bit 4 (STAGE_TWO_UNCORRECTABLE, write one to clear, ORed into irq) is set for each EFEC
frame that leaves a stage-two codeword uncorrectable. Its cells, their places, the pins, the
outline and every layer through li1 are those of A0; only met1 to met4 wiring and the vias to
li1 change. Its views are used as A0's are.

Rebuilding
----------

``make final views`` builds A0 from the RTL and writes its hand-off views; ``make b0
handoff-b0`` then builds B0 from A0's final database, by the patches of eco/ applied to a copy
of the RTL and the ECO scripts of flow/. ``make signoff`` does both from a clean build and runs
the sign-off of each stepping and the base-layer comparison.

Scan
----

Sixteen scan chains run from scan_in[k] to scan_out[k], with the axi_clk flops in a chain of
their own. Shift runs at 25 MHz on both clocks with scan_mode and scan_en high. In scan mode the
reset synchronizers are bypassed, so the reset ports act directly.
