Qujing-FECRX interface
======================

Qujing-FECRX sits between the frame aligner and the ODU demapper of an OTU1 framer. It takes
aligned frames as 32-bit words on the line stream, corrects them in GFEC or EFEC mode, and
delivers every whole frame on the client stream a fixed number of cycles later. Software sets
the mode and reads per-frame counts over an AXI4-Lite slave. This document gives what is seen
at the ports and registers, and is the reference for the testbench.

Ports
-----

======================  =====  =====  ==========================================================
Port                    Dir    Width  Function
======================  =====  =====  ==========================================================
core_clk                in     1      Core clock, 83.31 MHz (12.003 ns)
core_rst_n              in     1      Core reset, active low, asynchronous assert
line_valid              in     1      A line word is present
line_frame_start        in     1      The word is word 0 of a frame
line_data               in     32     Line word, bit 31 first on the line
client_valid            out    1      A client word is present
client_frame_start      out    1      The word is word 0 of a delivered frame
client_data             out    32     Corrected word
s_axi_*                 --     --     AXI4-Lite slave, 8-bit byte address, 32-bit data
irq                     out    1      Interrupt, active high, in the axi_clk domain
axi_clk                 in     1      AXI clock, 41.66 MHz, synchronous to core_clk at half rate
axi_rst_n               in     1      AXI reset, active low, asynchronous assert
scan_en                 in     1      Scan shift enable (0 in functional use)
scan_mode               in     1      Scan test mode (0 in functional use)
scan_in                 in     16     Scan chain inputs
scan_out                out    16     Scan chain outputs
======================  =====  =====  ==========================================================

All line and client signals are in the core_clk domain. The rising edges of axi_clk coincide
with every second rising edge of core_clk. Inputs are sampled at the rising edge of their clock,
and outputs change just after it.

Frame format
------------

A frame is 4 rows of 1,020 words, 4,080 words in all, one frame every 4,080 cycles when the line
runs without gaps. Word c of row r is frame word w = 1020 r + c and carries row bytes 4c to 4c+3,
the first byte in bits 31:24. Words 0 to 955 of a row hold overhead and payload, and words 956
to 1019 are the FEC area. The codes in each mode are defined in the plan.

The line stream
---------------

A frame is accepted when line_frame_start is high with line_valid on its word 0, and the
4,079 words that follow arrive with line_valid high in consecutive cycles and without a
further line_frame_start. line_frame_start is ignored while line_valid is low. The block never
stalls the line.

Each frame takes its mode from CONTROL.MODE as it stands after the rising edge that samples the
frame's word 0, and keeps that mode through decoding and delivery. A CONTROL write that takes
effect at that edge therefore applies to the frame.

Broken frames are handled as follows.

============================  ==================================================================
Event                         Outcome
============================  ==================================================================
Early start                   A start arrives inside a frame. The cut frame is lost. The new
                              frame begins with that word.
Valid drop                    line_valid is low inside a frame. The frame is lost, and the block
                              waits for the next start.
Late start                    After word 4,079 of a frame, a valid word arrives without a start.
                              One frame is counted lost, and the block ignores words until the
                              next start.
Idle                          line_valid low between frames is not an error.
============================  ==================================================================

A lost frame is never delivered and is counted in FRAMES_LOST. Its errors and corrections never
reach the counts, and its stage-two state is discarded, so frames before and after it are decoded
as if it had not been there. This holds for any sequence of lost frames, down to frames of a
single word, and wherever the break falls, including the words around the end of row 0. A frame
is broken at word k when word k is the first that is missing or carries a new start. FRAME_LOST
and FRAMES_LOST change within 10 core_clk cycles after the cycle of word k, or of the late word.

The client stream
-----------------

Word w of an accepted frame that is presented on the line in cycle n appears on the client
outputs in cycle n + L. L is 2,048 cycles for a GFEC frame and 4,544 cycles for an EFEC frame.
client_valid is high over the 4,080 words of each delivered frame and low everywhere else.
client_frame_start is high with word 0 and low everywhere else. The client stream carries whole
frames only, with one exception given below. client_data is undefined while client_valid is low.

EFEC frames take longer than GFEC frames, so a GFEC frame that follows an EFEC frame closely would
overlap it at the client, and its correction lists would be written into the list RAM while the EFEC
frame's stage-two locators are still read there. A GFEC frame that starts 3,524 cycles or less after
the last word of a whole EFEC frame (L_E less one row) is therefore dropped. It is counted in
FRAMES_DROPPED and sets FRAME_DROPPED within 10 core_clk cycles after the cycle of its word 0.
client_valid stays low over it, and it has no effect on any other frame. The decision is taken at
the frame's start, so a dropped frame that is broken later is still counted only in FRAMES_DROPPED.
With back-to-back frames this drops exactly the first GFEC frame after an EFEC frame. A lost EFEC
frame never reaches the client and does not start the 3,524 cycles, and a core reset ends them. For
example, when an EFEC frame that follows a long idle is lost at its word 100, a GFEC frame that
starts 3,000 cycles after it is delivered. A change from GFEC to EFEC never drops a frame, and
client_valid is low for 2,496 cycles between the two.

A GFEC frame leaves the block before it has fully arrived. A GFEC frame broken at word k, where k is
2,045 or more, shows words 0 to k - 2,045 on the client stream, corrected as in a whole frame, after
which client_valid stays low until the next delivered frame. client_valid thus falls 4 cycles after
the cycle of word k. The frame counts as lost, and the demapper sees a frame that ends early without
its last word and must discard it. A GFEC frame broken at word 2,044 or earlier, and an EFEC frame
broken anywhere, shows nothing.

Corrections and counts
----------------------

The block corrects every position of a frame, the FEC area included, and passes an uncorrectable
codeword unchanged. In EFEC, stage two corrects as words leave, so a stage-two codeword that
proves uncorrectable at the end of the frame may already have had bits flipped. Those bits are
counted as corrections, and the codeword is counted uncorrectable.

Each delivered frame gives three counts, latched together into the count registers with
FRAMES_DELIVERED, STATUS.FRAME_DONE and STATUS.UNCORRECTABLE within 10 core_clk cycles after its
last word has left.

====================  ==========================================================================
Count                 Meaning
====================  ==========================================================================
CORRECTED_ONES        Bits received as 1 and delivered as 0
CORRECTED_ZEROS       Bits received as 0 and delivered as 1
UNCORRECTABLE         Uncorrectable RS codewords (GFEC, at most 64), or uncorrectable stage-one
                      lanes plus stage-two codewords (EFEC, at most 256)
====================  ==========================================================================

In EFEC a bit flipped by both stages is counted once by each stage. The counts saturate at
65,535.

Registers
---------

The registers are 32 bits wide at byte addresses that are multiples of four, and address bits 1:0
are ignored. Unlisted addresses, and bits that the tables do not list, read as zero and ignore
writes. Every response is OKAY. A write changes only the bytes whose write strobe is set.

=======  ================  ======  ==========  =================================================
Offset   Name              Access  Reset       Contents
=======  ================  ======  ==========  =================================================
0x00     VERSION           RO      0x00010000  Design version
0x04     CONTROL           RW      0           Bit 0 MODE: 0 GFEC, 1 EFEC
0x08     STATUS            RW1C    0           Event bits, below
0x0C     IRQ_ENABLE        RW      0           Bits 3:0 enable the STATUS bits of the same place
0x10     CORRECTED_ONES    RO      0           Bits 15:0, last delivered frame
0x14     CORRECTED_ZEROS   RO      0           Bits 15:0, last delivered frame
0x18     UNCORRECTABLE     RO      0           Bits 15:0, last delivered frame
0x1C     FRAMES_DELIVERED  RO      0           Bits 15:0, wrapping count
0x20     FRAMES_LOST       RO      0           Bits 15:0, wrapping count
0x24     FRAMES_DROPPED    RO      0           Bits 15:0, wrapping count
=======  ================  ======  ==========  =================================================

=====  ===============  ================================================================
Bit    STATUS field     Set when
=====  ===============  ================================================================
0      FRAME_DONE       A frame was delivered and its counts were latched
1      UNCORRECTABLE    A delivered frame had at least one uncorrectable codeword
2      FRAME_LOST       A frame was lost
3      FRAME_DROPPED    A frame was dropped
4      (reserved)       Reads 0
=====  ===============  ================================================================

Writing 1 to a STATUS bit clears it. irq is high while any STATUS bit and its IRQ_ENABLE bit are
both set.

AXI4-Lite transfers
-------------------

s_axi_awready and s_axi_wready are high while the slave is out of reset, no write response is
pending and that half of a write has not yet been taken. The address and the data of a write may
come in the same cycle or in either order. A half that comes first is held, and the write takes
effect at the end of the cycle in which its second half is taken, or of the cycle in which both
are taken together. s_axi_bvalid rises in the next cycle and holds until s_axi_bready. A read is
taken in a cycle in which s_axi_arvalid is high and no read data is pending (s_axi_arready is
high exactly then). s_axi_rdata holds the register's value as it was in that cycle, and
s_axi_rvalid rises in the next cycle and holds until s_axi_rready. The ready signals depend on
the slave's state alone, never on the valid inputs of the same cycle. All cycles here are
axi_clk cycles.

Requests that meet
------------------

==============================================  ==================================================
Requests in one axi_clk cycle                   Outcome
==============================================  ==================================================
A STATUS event and a write of 1 to that bit     The bit ends set
A count update and a read of that count         The read returns the value before the update
A read and a write of one address               The read returns the value before the write,
                                                taking the write's cycle as the one in which it
                                                takes effect
A frame-done event and a read of STATUS         The read returns the value before the event
A CONTROL write and a frame's word 0            The frame takes the new mode if its word 0 is in
                                                the second core_clk cycle of the axi_clk cycle,
                                                and the old one if it is in the first
==============================================  ==================================================

Resets
------

Each reset asserts asynchronously and is released through a two-stage synchronizer in its own
clock, so the logic behind it leaves reset two cycles after the port. In the cycle descriptions
below, the release cycle is the first cycle in which the reset port is high.

While core_rst_n is low, the line is ignored and client_valid is low. The block decodes from the
first line_frame_start that comes two or more core_clk cycles after the release cycle. A frame
that starts earlier is ignored like one that starts within the reset, and is not counted. A frame
in progress when the reset asserts is not delivered. Register contents stay and AXI transfers go
on through a core reset, and no count or event of a frame cut by the reset reaches the
registers. A frame whose last word left, or that was lost or dropped, fewer than 5 core_clk cycles
before core_rst_n falls may be missing from the registers.

While axi_rst_n is low, s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid and s_axi_rvalid
are low and the registers return to their reset values. A transfer in progress is abandoned. The
core goes on decoding. A mode change that the reset causes applies to every frame that starts 4 or
more core_clk cycles after axi_rst_n falls, and a frame that starts earlier may keep the previous
mode. Events that occur while axi_rst_n is low, in the release cycle or in the first two axi_clk
cycles after it, are not recorded. The ready signals rise by the third axi_clk cycle after the release
cycle, so a transfer presented in the release cycle waits for them.

Scan
----

With scan_mode and scan_en low the scan ports have no effect and scan_out is zero. Scan test uses
sixteen chains between scan_in and scan_out, shifted at 25 MHz with scan_en high. With scan_mode
high and scan_en low (capture), the block works as in functional use, except that the reset
synchronizers are bypassed, so each reset port acts on its logic directly, in both directions.

B0 stepping
-----------

The B0 stepping is a metal-only change of A0 with two differences at the ports and registers,
and everything above holds for both steppings unless this section says otherwise. VERSION reads
the same in both.

A GFEC codeword in which the decoder solves exactly eight errors is passed unchanged in B0 and
counted in UNCORRECTABLE, like a codeword with more errors than the code corrects. None of its
bits reach CORRECTED_ONES or CORRECTED_ZEROS, and its frame sets STATUS.UNCORRECTABLE. A codeword
with seven or fewer errors is corrected as in A0. Nearly every miscorrection of a codeword with
more than eight errors solves exactly eight, so B0 gives up the eighth correction to cut
miscorrection on bursty spans.

B0 also uses STATUS bit 4, which reads 0 in A0.

=====  ========================  ===========================================================
Bit    STATUS field              Set when
=====  ========================  ===========================================================
4      STAGE_TWO_UNCORRECTABLE   An EFEC frame left at least one stage-two codeword
                                 uncorrectable
=====  ========================  ===========================================================

The bit is set within 10 core_clk cycles after the last word of the frame has left, and can be set
up to two axi_clk cycles before FRAME_DONE of the same frame. It is cleared by writing 1 to it, like
the other STATUS bits. IRQ_ENABLE has no bit 4, so the new bit is not gated. In B0, irq is high
while STATUS bit 4 is set, or while any of STATUS bits 3 to 0 and its IRQ_ENABLE bit are both set.
