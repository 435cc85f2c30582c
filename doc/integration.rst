Integration notes
=================

Qujing-FECRX is delivered as one hard block, ``fecrx``, with its GDS, LEF, Liberty views at the
slow and fast corners, netlist, SPEF and SDC. These notes give what the chip team needs beyond
the interface specification.

Clocks
------

core_clk runs at 83.31 MHz, the line clock divided by 32. axi_clk must be core_clk divided by
two, with rising edges aligned, and the chip's clock tree must keep the two balanced, because the
block times every path between them as synchronous and has no synchronizer between them. Both
clocks are buffered inside the block from their ports.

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
each SRAM, also an estimate. The power grid runs on met4 and met5, and the chip feeds it where the
met5 straps meet the block's west and east edges.

Keep-out
--------

The north-east corner of the block is kept free below met5 for the chip's process monitor: no
cells, pins or wires on met1 to met4. The chip may route over it on met5 only where the block's own
met5 straps leave room.

Scan
----

Sixteen scan chains run from scan_in[k] to scan_out[k], with the axi_clk flops in a chain of
their own. Shift runs at 25 MHz on both clocks with scan_mode and scan_en high. In scan mode the
reset synchronizers are bypassed, so the reset ports act directly.
