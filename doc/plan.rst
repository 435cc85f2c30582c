Qujing-FECRX plan
=================

Qujing-FECRX is the forward-error-correction receiver of a single-channel OTU1 framer. It takes
aligned OTU1 frames from the frame aligner as 32-bit words, one frame every 4,080 cycles of the
83.31 MHz core clock, keeps each frame in a ring of nine 512x32 SRAMs while it is decoded, and
hands the corrected frame to the ODU demapper a fixed number of cycles later. In GFEC mode it
decodes the standard G.709 RS(255,239) code. In EFEC mode it decodes a two-stage BCH code whose
parity fills the same FEC area. The block is one flat level, ``fecrx``, on sky130hd. This plan is
the specification: it fixes the codes bit for bit, the units and their schedule, the memories,
clocking, floorplan and test structures. What is seen at the ports and registers is in the
interface specification.

Frame and codes
---------------

A frame is 4 rows of 1,020 words. Word c of row r (frame word w = 1020 r + c) carries row bytes
4c to 4c+3, the first byte in bits 31:24, and bit 31 is first on the line. Words 0 to 955 of a
row hold overhead and payload (3,824 bytes), and words 956 to 1019 are the FEC area.

GFEC
~~~~

Row byte i belongs to RS codeword i mod 16 at degree 254 - (i div 16). Word c therefore carries
codewords 4 (c mod 4) + k in byte lane k (lane 0 is bits 31:24), all at degree 254 - (c div 4),
and all 16 codewords of a row end in the row's last four words. The field is GF(2^8) with
x^8+x^4+x^3+x^2+1 and alpha = 0x02. The generator has the roots alpha^0 to alpha^15, as in the
Reed-Solomon thesis of the references (its section on the code generator polynomial), so t = 8.

The decoder computes S_i = r(alpha^i) for i = 0 to 15 and solves the key equation with the
inversionless Berlekamp-Massey algorithm, which gives the locator Lambda(x) and the register
length L. Degree d is in error when Lambda(alpha^-d) = 0, and the error value is
e = X Omega(X^-1) / Lambda'(X^-1) with X = alpha^d and Omega(x) = S(x) Lambda(x) mod x^16. A
codeword is corrected when L is at most 8 and the search finds exactly L roots among degrees 0 to
254. Otherwise it is uncorrectable and leaves unchanged. Parity bytes are corrected like the rest.

EFEC
~~~~

Both stages are triple-error-correcting narrow-sense BCH codes over GF(2^10) with x^10+x^3+1 and
alpha = x. The generator is lcm(m1, m3, m5), of degree 30. The transmitter encodes stage two
first and stage one last, so the receiver decodes stage one first.

===========  ==============================================================================
Row words    EFEC content
===========  ==============================================================================
0 to 955     Overhead and payload
956 to 987   Stage-two parity of codeword 32 r + (c - 956) in bits 29:0, bit k at degree k.
             Bits 31:30 are zero.
988, 989     Reserved, zero
990 to 1019  Stage-one parity. Bit b of word 1019 - k is the coefficient of x^k of lane b.
===========  ==============================================================================

Stage one is row-local. Bit lane b of a row is one BCH(1020, 990) codeword, shortened from 1023,
with word c at degree 1019 - c. A row has 32 such codewords and a frame 128.

Stage two spreads 32-bit words across the frame. The 3,824 payload words of a frame are numbered
v = 956 r + c and paired as g = v div 2. Codeword j (0 to 127) holds pairs g = j + 128 m for
m = 0 to P - 1, with P = 15 for j < 120 and 14 above, followed by its 30 parity bits, so n is 990
or 926. Pair m covers degrees 64 (P - m) + 29 down to 64 (P - m - 1) + 30. Bit b of the first
word of the pair is at degree 64 (P - m - 1) + 62 + b, and bit b of the second word at
64 (P - m - 1) + 30 + b. The parity word of codeword j arrives in row j div 32, before most of its
pairs (codeword 0 still has 11 of its 15 pairs to come), so every syndrome is defined by degree
and never by arrival order. The bench's encoder needs a whole frame before it can send row 0's
stage-two parity.

Both stages use S1, S3 and S5 and the same closed-form solver. With D = S1^3 + S3:

- S1 = S3 = S5 = 0 gives degree 0.
- D != 0 gives sigma1 = S1, sigma2 = (S1^2 S3 + S5) / D and sigma3 = D + S1 sigma2. The degree is
  3 when sigma3 != 0, else 2 when sigma2 != 0, else 1. S1 = 0 belongs here too when S3 != 0,
  because three errors can give it (degrees 0, 3 and 10, for example).
- D = 0 with S1 != 0 and S5 = S1^5 gives sigma1 = S1, sigma2 = sigma3 = 0 and degree 1.
- Every other word with D = 0 gives sigma = 0 and degree 3, which no search can meet. One error
  gives S5 = S1^5, and two or three errors give D != 0, so such a word holds at least four errors
  and is uncorrectable. Four errors at stage-one degrees 64, 353, 369 and 938 are an example.

Degree d is a root when 1 + sigma1 alpha^-d + sigma2 alpha^-2d + sigma3 alpha^-3d = 0, searched
over the codeword's own degrees only. A stage-one lane whose root count equals its degree is
corrected. Otherwise the lane is uncorrectable and no bit of it is written back or counted
(review finding R4). Stage two runs on the stage-one-corrected frame and corrects as words leave,
so every root is flipped as it passes, and a codeword whose root count differs from its degree is
counted uncorrectable at the end of the frame, after some of its bits may have left corrected.

Counts
~~~~~~

A corrected one is a bit received as 1 and delivered as 0, and a corrected zero the reverse. In
EFEC a bit flipped by both stages counts once in each. Uncorrectable counts RS codewords in GFEC
(at most 64 a frame) and stage-one lanes plus stage-two codewords in EFEC (at most 256).

Units
-----

Every unit is one module in one file, named ``fecrx_<unit>``. LOCATORS (6 to 8) sets the number
of RS locator units.

==================  ==========================================================================
Unit                Job
==================  ==========================================================================
ingress             Line capture, frame position, start and valid checks, mode taken at
                    frame start, lost and dropped frames
frame_buffer        Nine fecrx_sram_512x32 as a ring of 4,608 words, line write, delayed
                    read, stage-one write-back
rs_syndrome         S0 to S15 of the 16 codewords of a row, plus a hand-off bank
rs_solver           Shared inversionless Berlekamp-Massey solver and Omega evaluator
rs_locator          Chien search and Forney value for one codeword at a time (LOCATORS copies)
rs_corrector        Readout XOR from the correction lists, correction enable and counts
bch_row_syndrome    Stage-one S1, S3, S5 of 32 lanes, plus a hand-off bank
bch_solver          Shared closed-form t = 3 solver for both stages, one codeword a cycle
bch_row_search      Stage-one search, four positions a cycle for all 32 lanes, roots held
                    until the row is searched
bch_row_corrector   Release of correctable lanes: write-back, stage-two update, counts
bch_frame_syndrome  Raw stage-two syndromes of 128 codewords, weighted by degree
bch_frame_update    Stage-two syndromes of the stage-one corrections, the raw hand-off,
                    read-and-clear by the solver, locator writes
bch_frame_search    Stage-two evaluation of 32 bits a cycle at readout, root counts
list_ram            fecrx_sram_256x32 and its sharing between the two modes
egress              Read schedule, client stream from frame records, per-frame counts
regs                AXI4-Lite slave in the axi_clk domain
==================  ==========================================================================

The wrappers are fecrx_sram_512x32, fecrx_sram_256x32, fecrx_clock_gate (sdlclkp),
fecrx_reset_sync and fecrx_spare_group.

Schedule
--------

Times are in core cycles on the frame bus, counted from the frame's word 0 there, so row r is
complete at 1020 (r + 1) and the frame at T0 = 4,080. The frame bus runs two cycles after the line
pins. The buffer's write pointer advances every cycle, so word w is written at the ring address
of word 0 plus w, and the latency of each mode is fixed: word w leaves at w + L_G or w + L_E.

GFEC
~~~~

The solver takes at most 28 cycles a codeword, 448 for a row. A locator takes about 260 cycles a
codeword, so with six locators all lists of row r are written by about 1020 (r + 1) + 900. The
readout of row r starts at 1020 (r + 1) + 1,028 with L_G = 2,048, which leaves room to fetch each
codeword's status and first list words. L_G is 2,048 for every LOCATORS setting, within the bound
of 2,560. Three rows' lists are alive at once.

The syndrome unit gives the three list banks out in turn, and only to rows that it hands off. A
row keeps its bank until its last word has been corrected, about 2,040 cycles after its
hand-off, or until its frame is cut. Hand-offs are at least 1,020 cycles apart, so a bank comes
round again after 3,060 cycles at the earliest and is always free by then. This holds even when
frames cut after their first row, which take a bank but never reach readout, lie between whole
frames.

EFEC
~~~~

Stage one solves row r's 32 lanes within 40 cycles of its end, searches the row in 255 steps, and
then releases the correctable lanes. Each released bit goes two ways: into the stage-two update
at one a cycle, straight from the held roots, and into the frame buffer by read-modify-write,
which may wait for a free port. The stage-two update therefore never waits for the buffer, and
row 3's releases end by T0 + 392 even with 96 bits to release. The raw stage-two syndromes are
handed over at T0, the solver turns codeword j into its locator from T0 + 400 + j, and the
locator is written into the list RAM bank of the frame. The readout reads codeword j's locator
for its first word at T0 + 455 + 2j, which leaves at least 44 cycles of margin. L_E is 4,544,
within the bound of 4,592, and the ring of 4,608 words holds it with 64 words to spare.

Stage-two state never leaks between frames. bch_frame_update clears each codeword's entry as
the solver reads it, after every whole frame in either mode. It also clears all entries at the
first EFEC frame after a GFEC frame, and when a frame is cut after its first row, the first moment
at which the cut frame can have released stage-one bits. A frame cut within its first row leaves
the previous frame's state alone, because that frame may still be solving (second review case 6).

The clear at the start of an EFEC frame never meets live state. Only frames on the frame bus count
as the GFEC frame before it, and a GFEC frame reaches the frame bus only when it starts more than
3,524 cycles after the last word of the last whole EFEC frame (the drop rule of the interface
specification, section The client stream). By then that frame's solving has long ended at
T0 + 527. A dropped frame never reaches the frame bus, so it has no tag and no frame record,
hands off no row, takes no list bank and writes nothing to the list RAM. For example, an EFEC
frame E1, a GFEC frame of 48 words dropped at E1's T0, and an EFEC frame E2 right after it leave
E1's stage-two syndromes alone, because bch_frame_update has seen no GFEC frame since E1.

Cut frames
~~~~~~~~~~

Every accepted frame carries a one-bit tag, the inverse of the previous accepted frame's, and a
cut is reported with the frame's tag and the number of words it reached. The break itself is the
first word that is missing or carries a new start, so a frame broken at word k reached k words.

A cut always belongs to the frame still arriving, which is the newest frame record in the egress.
The egress drops that record whatever its tag, and takes the frame's words out of the readout
pipeline if its output has begun (GFEC only). The tag could not tell the two frames apart here. In
EFEC, a frame A (tag 0) from cycle 0 leaves until 8,623, and a frame with tag 0 that starts two
frames later at 8,160 and is cut at its word 2 would otherwise cut off A's last 460 words.

The decoders hear only of frames that reached 1,020 words or more, which are the frames cut after
their first row. A frame that reached exactly 1,020 words is cut while its word 1,019 is in the
input register of the syndrome units, so they drop row 0 there and hand off nothing. From 1,021
words on, row 0 has been handed off (at 1,021 in the same cycle as the cut), and the solver, the
locators and the corrector, or the stage-one search and write-back, remove it. A frame cut
earlier has handed the decoders nothing. This matters because stage one matches a cut by its tag
alone. Two frames of one word bring back the tag of the frame before them while its row 3 is
still in stage one, which lasts up to about 700 cycles after T0 (692 in the heaviest bench case),
and a cut of the second would drop that row's corrections and counts.

In the corrector, the codewords of a group take a row over at its first visit (words 0 to 3 of the
row's readout), and the row becomes the row in readout with word 3. A cut in between drops the
row from the codewords that have taken it over, as a cut of the row in readout drops it from all
of them, so nothing of a cut row is left at the next row's first visit.

With that rule one bit is enough. A cut that reaches the decoders comes at least 1,021 cycles
after T0 of the last frame with the same tag. By then that frame's stage-one work has ended and
its stage-two codewords are solved. An RS cut names only rows that the cut frame completed, so
row r no earlier than T0 + 1,021 + 1020 r, and the earlier frame's row r has left the decoders
by T0 + 1020 r - 1,012.

Apart from cuts, frames with the same tag meet in three places.

- In the list RAM, EFEC locators go to the bank of the frame's tag. A frame reads codeword j's
  locator for the last time by T0 + 4,375 + j, and the next frame with its tag, which starts at
  least one word after T0, writes it at T0 + 4,481 + j at the earliest.
- In the egress, uncorrectable pulses go by tag to the older of the two frames whose readout has
  begun. A frame leaves that pair when its counts are latched, 11 cycles after its last read
  request. The next frame with its tag starts reading two cycles after that request at the
  earliest (after a one-word frame), and its first RS pulse comes with its word 16, which reaches
  the egress 24 cycles after the last request. Stage-two pulses come only in row 3. A record cut
  in the cycle of a pulse takes no pulse, because an early start gives it to the new frame at once.
- Stage one reports a frame's counts and uncorrectable lanes once, when row 3 has been released
  and written back, between about T0 + 330 (little work in row 3) and T0 + 700. The egress gives
  the report to the whole EFEC frame with that tag that has not yet had one. The earlier frame
  with the same tag had its own report more than 3,000 cycles before, so it no longer waits, even
  while it still leaves. For example, A (tag 0) from cycle 0 leaves until 8,623 and has its
  counts latched at about 8,633, a one-word frame comes at 4,080, and C (tag 0) from 4,081 with
  little work in row 3 reports at about 8,490. The report goes to C, because A took its own
  between about 4,400 and 4,800.

Memories
--------

============  =====================================  ===========================================
Memory        Macro                                  Use
============  =====================================  ===========================================
frame buffer  9 x sky130_sram_2kbyte_1rw1r_32x512_8  Ring of 4,608 words, macro = address mod 9.
                                                     Port 0 writes the line and serves the
                                                     write-back, port 1 reads the client.
list RAM      1 x sky130_sram_1kbyte_1rw1r_32x256_8  GFEC: three row banks of lists. EFEC: two
                                                     banks of 128 stage-two locators.
============  =====================================  ===========================================

The macros give read data after the falling edge and have a typical Liberty view only, so every
read is captured in a register next to the macro, and timing through them is an estimate. In EFEC
the write-back reads port 0 in cycle t and writes it in t + 2, so port 0 must be free of the line
write and of an earlier write-back's write in t, and of the line write in t + 2 (review finding
R12). Both accesses and their capture register stay on the port 0 edge of the macro, because
write-back data that crossed the macro to port 1 overflowed global routing. A write-back of a word
that is still in flight from an earlier write-back waits until that write has landed, so two
corrections in one word never undo each other (second review case 1).

In GFEC a codeword's eight (position, value) entries go two to a word beside a status word, so a
row needs at most 85 words and three rows fit. The worst case is a burst that gives all 16
codewords of a row eight corrections in 32 consecutive words, which needs four entries a cycle,
so the readout reads both ports during a burst. Each codeword gets one list-read slot every 8
cycles and queues up to six entries: it asks for a list word while at most four entries are
queued, or five when the word holds a single entry, and for the next row's first word once every
word of the row in readout has landed. A row's last words and the next row's first word are then
queued before the row's last visits, so the next row's first entries are in place for its first
visit at every row change (review finding R3).

Clocks, resets and modes
------------------------

==========  ===========  ==========================================================================
Name        Kind         Facts
==========  ===========  ==========================================================================
core_clk    clock port   12.003 ns (83.31 MHz), everything but the AXI slave
axi_clk     clock port   24.006 ns, synchronous to core_clk at half rate with rising edges aligned,
                         timed together with core_clk, no synchronizers between them
core_rst_n  reset port   Asynchronous assert, synchronous release through fecrx_reset_sync
axi_rst_n   reset port   The same in axi_clk
gfec, efec  timing mode  Functional. The frame mode is dynamic, so neither mode holds it constant
shift       timing mode  Scan shift at 25 MHz (40 ns) on both clock ports
==========  ===========  ==========================================================================

Every frame carries its own mode from its start through the solvers, the list RAM, the read
delay and the egress. Software changes the mode during traffic, so paths from the mode registers
are timed at speed in both functional modes (second review case 5).

Flops whose outputs cross between the two domains take their reset synchronously in their own
clock, so that a reset of one domain alone never changes a crossing signal between clock edges
(second review case 4). The copy that clears CONTROL.MODE is the AXI reset after its
synchronizer, taken again at each axi_clk edge: that reset asserts at once and holds until two
edges have seen the release, so even a pulse between two edges clears the mode at the next edge. Core events reach the AXI side as
toggles beside stable snapshots. The AXI side takes no event while the core is in reset, nor in
the two cycles after it, because the core's event counters clear a cycle late and the AXI side
must first copy their cleared values at an axi_clk edge.

Floorplan
---------

The block is one flat level on a fixed outline of 3,240 x 2,160 um (3:2), the die area that the
specification sets. Standard cells fill 48.8% of the core less the macros with their channels and
the keep-out (commit a7f59a1, run 22); the floorplan script reports that figure. With 60 um
channels it was 44.8% (run 16), and the wider channels below take the difference.

- The nine frame-buffer SRAMs form a 3 x 3 stack against the core's south and east edges, with
  100 um channels between its rows, 80 um between its columns and 40 um on the outside, because
  every SRAM edge carries pins (review finding R2). At 60 um between macros, global routing of
  run 16 sent wires across the macros, where it counted most of its overflow. The rows alternate orientation (R0, MX, R0). Port 1's read pins of rows 0
  and 1 face the lower inner channel, port 0's write pins of rows 1 and 2 the upper inner
  channel, row 0's write pins the south channel and row 2's read pins the channel above the stack.
  Each macro's top edge sits 0.8 um above a multiple of 6.9 um, which routed on this kit. Soft
  placement blockages keep the inner channels for the capture and write cells of their macros.
- Each cell on a net to one SRAM signal pin (capture registers, write-data muxes, address
  registers) is held beside that pin through global placement. Left free, the placer put a third
  of them in the channel on the far side of their macro (run 14). A pin on a macro's side edge
  (port 0's and port 1's upper address bits, chip selects) has its cells held at that edge's
  nearer end, in the row channel: at the pin's own height, port 0's address muxes sat half way
  up the column channels and the broadcasts to them crossed the macros (run 22).
- Every load of a constant gets a tie cell beside it. Synthesis gave the write masks of all ten
  SRAMs one tie-high cell, whose net spanned 1,526 x 2,094 um (run 22).
- The list RAM sits in the north band against the core's north edge and the keep-out's channel,
  mirrored, so that port 1's read pins face south. Set 60 um above the stack (up to run 20), it
  cut the north band off from the top of the stack, and the readout's wires to the frame buffer
  and the egress crossed it. Against the north edge it leaves a band of about 170 um above the
  stack for the readout and the stage-two search. Its channels to the north edge and to the
  keep-out have no rows from the macro's bottom edge up, so they carry only its pin wires and its
  registers stand at their mouths. With rows there (up to run 29) the placer put the port 0
  captures and the port 1 address gates in these dead ends, and their wires went over the
  keep-out and the macro.
- The keep-out, about 8% of the outline at the north-east corner (1,035 x 542 um from run 25),
  has no rows, cells, pins or wires below met5. Its bottom edge stands 80 um above the stack's
  top channel: against that channel (up to run 24), the 40 um between the top row of macros and
  the keep-out was the only way out of the stack's north-east corner, and global routing sent
  wires over the keep-out.
- The syndrome units fill the west strip next to the line pins, since all three read every line
  word. The solvers, locators and stage-one search fill the north band, between the syndrome
  hand-offs at the west and the list RAM. The readout XOR sits beside the list RAM, whose two
  read ports feed it four list entries a cycle in a burst, and the egress follows it at the top of
  the stack toward the client pins.
- Pins: line and clock ports west, client east in the 280 um just below the keep-out, nearest
  the readout and the egress (the client port buffers sit in the stack's east channel), AXI north
  west of the list RAM and its channel, scan south.
- Signals use met1 to met4. The grid is met1 rails, met4 straps between the macros and met5
  straps across the block, with macro grids to the SRAMs' met4 supply pins.

The synthesized netlist is flat, so only registers keep their unit's name, and the placer puts
each unit where its connections pull it. The place stage reports each unit's registers with their
centre and the box of the middle 80% of them. In run 14 the stage-one syndromes lie along the
south of the west strip (y = 33 to 237 um), the stage-two update array and frame syndromes above
them (x = 105 to 903 um, y = 335 to 1,172 um), the GFEC syndromes and solver in the north-west
(y = 1,224 to 2,054 um), the stage-one search in the north band (y = 1,575 to 1,809 um), and
the stage-two search beside the list RAM. After placement of run 14 the west strip is 44.9%
full, the north band 43.2% and the channels 18.6%.

Wires across the stack
~~~~~~~~~~~~~~~~~~~~~~

No signal can cross a macro: the SRAMs' obstructions cover met1 to met4. A net between two
channels must run around a macro through the vertical channels, up to 700 um out of its way.
Each macro's read port and write port lie on opposite edges, so three kinds of net cross a macro
row:

- The write-back data, up to run 14. A write-back read the old word on port 1 into the capture
  register and wrote it, corrected, on port 0 two cycles later, so its 32 bits crossed the macro
  (288 nets). It now reads and writes on port 0 (Memories).
- The readout and write-back selects. Each bit of rd_data and wb_old_data selects among nine
  capture registers in two channels, and in run 14 the placer put a part of each select in the
  upper inner channel, between them. In run 31 the select of macros 6 to 8 ran down the stack
  to rd_data in the lower channel through 24 repeaters and missed setup by 3.9 ns. The readout
  select is now registered in each of its two channels, and rd_data takes the OR of the two a
  cycle later beside the egress, so the crossing has a whole cycle. The buffer's read latency is
  five cycles, and the correction masks arrive one cycle after the data view, so the client
  latency is unchanged.

  Within a channel each select is an AND-OR chain on one-hot select registers. The two macros
  of a column that face the channel are merged at that column, and the columns are merged in
  order towards the channel's exit, so that 32 bits cross each column's mouth. In run 33 each
  bit was one cone east of the middle column, and the captures of column 0 ran the whole
  channel to it. The readout leaves the lower and the top channel by the column channels, even
  bits by the west one and odd bits by the east one. The write-back leaves the south and the
  upper channel at the stack's west end, towards the row corrector in the north-west.
- The line data, line row and write-back flips and rows, which go to the write pins of all nine
  macros, in the south and the upper inner channel.

The placer weighs wire length and not the macros, so it puts a register between two channels
over the middle of the stack, and the repeaters that repair adds on its nets stand in line
across the macros, where global routing has no track (run 33). Global placement therefore
holds the registers at the crossings where their wires leave a channel:

=====================================  ===================================================
Registers                              Held at
=====================================  ===================================================
readout_lower_data                     the lower channel, at the mouth of the west (even
                                       bits) or the east (odd bits) column channel
readout_upper_data, rd_data            above the top channel, at the same column channel
wb_old_data, wb_old_flip, the row       50 um west of column 0, level with the upper channel
corrector's wb_address, wb_flip,
wb_valid, discard and outstanding,
the buffer's write-back decode
line_row, wb1_row, wb3_row             50 um west of column 0, level with the lower channel
readout3_select, wb3_select            the middle of the edge of macro k that they drive
=====================================  ===================================================

Global routing of run 14's global placement put three quarters of its overflow over the
macros, on 334 nets, and the capture nets alone accounted for 6,190 tile crossings.

Clock trees
-----------

core_clk drives about 25,000 flops, the clock gates and the twenty SRAM clock pins, and axi_clk
the AXI slave and ten spare groups. The two clocks are timed together, so both trees end at the
same mean insertion delay. The flow builds them in five steps:

1. Before repair at placement, every clock gate is split into copies of at most 32 registers that
   lie together, and each copy is moved to the centre of its registers. Synthesis gives one gate to
   each load enable, wherever its registers lie, and a gate over registers spread across the die
   gets a deep tree of its own. It is then clocked nanoseconds ahead of its registers, and its
   enable path loses that time (run 8: -0.450 ns at a gate's enable). We chose local gates over
   enables registered a cycle earlier because the fix is the same for all 212 inferred gates and
   leaves the RTL alone.
2. The tree builder makes both trees with the SRAM clock pins taken off the nets, and each clock
   port gets a clock buffer beside its pin and repeaters toward the tree's root.
3. The builder balances gated branches against the free registers only roughly (run 8: registers
   behind some gates 3.5 ns early, axi_clk 4 ns ahead of core_clk). The flow measures each branch's
   mean arrival on the propagated tree and adds delay cells ahead of axi_clk's root and of every
   early gate until each mean is within 0.12 ns of the free core_clk registers'. A late branch
   cannot be helped this way and is listed by the stage.
4. Each SRAM clock pin joins the ungated leaf nearest to it. A macro must see every edge, so a
   gated leaf never serves, and after step 3 the gated capture registers sit at the mean too.
5. After global routing, the branches are measured again on the guides, since clock nets inside
   the stack's channels can only be reached through the channels' mouths and global routing
   detours them when a channel is full (run 34: one level-4 net from 0.36 to 1.27 pF, branches
   up to 2.9 ns late). In three rounds of incremental routing the flow shortens delay chains
   ahead of late branches, feeds a branch that is still late from an earlier net of its own
   chain through a clock buffer, and adds delay cells to early branches, free leaves first and
   then gates (runs/r36_clock_on_guides.rst). A branch is fed from a net whose estimated arrival
   is at most 0.5 ns before its target, and a step that raises the total lateness, or the
   largest offset by more than 0.5 ns, is undone. It corrects the arrivals but not the slew of a
   detoured net, and on guides with twice run 34's overflow (run 36) it did not converge.

Branches are balanced on the slow corner's arrivals. The coarse delay cell, clkdlybuf4s50, and
the fine one, a clock buffer, scale between the corners about as the tree's own buffers do, so the
fast corner keeps the order of the branches; its spread is in the clock report. The port budgets
count from the registers' mean clock arrival, so the insertion delay itself does not enter them.

The clock report of the flow (make clock-report STAGE=name) gives the earliest, mean and latest
arrival of each clock's registers, port registers, SRAM clock pins and spare flops, at the slow
and the fast corner.

Size
----

The requirements plan about 37,000 cells with six locators, and the architecture estimated
48,000. The first synthesis of the whole design, with LOCATORS = 6, gave 114,346 cells
(1.07 mm2 of cells, commit 65134c8, Yosys with ABC at the clock period and inferred clock gates).
Each further locator adds about 3,750 cells, so LOCATORS stays at 6, the setting nearest the
plan. The count is three times the plan for reasons of structure, not of mapping:

- Every unit keeps its state in flops. The two stage-two syndrome arrays are 7,680 flops, the
  GFEC syndromes and their hand-off 4,096, the stage-one syndromes and roots about 4,000, and the
  whole design about 24,700, so flops alone exceed the planned cell count.
- Each stored bit needs a gate or two beside its flop to load, add or clear it, and the random
  access of stage-one corrections into the stage-two update array needs a 128-way read select.
- The GFEC solver has 26 general GF(2^8) multipliers and each locator a Forney inverse.

Two changes cut the count without changing function: a GFEC hand-off bank that loads behind a
clock gate instead of loading and rotating (about 4,000 cells), and an ABC cost that counts cells
as well as area, which maps a select into one mux cell rather than three NAND cells. With both,
the synthesis of commit 202cec3 gives 99,585 cells, of which 91,709 are logic cells (buffers and
ties aside), and 1.10 mm2. The planned size in the specification is therefore corrected to about
100,000 cells with LOCATORS = 6. The
locked sign-off ceiling of 74,000 cells, with its 1.5 allowance, still holds this count. The die
grew with it, and the outline is now fixed in the floorplan script at 3,240 x 2,160 um (3:2,
7.00 mm2), the die area that the sign-off limits set; the script reports the utilization that
this gives.

Known limits
------------

- Four errors in a lane are not always detected. In the model, 16% of random four-error lanes
  have three roots and are miscorrected, which is the nature of a t = 3 code, not of this design.
- Stage-one counts reach the egress after row 3's write-back has drained, within one row time
  of the frame's end, since the egress needs them only at the frame's last client word. The
  write-back of a row must drain before the next row's search ends; the corrector takes a word
  at most every second cycle and the buffer every third, which leaves several hundred cycles.

RTL freeze
----------

The RTL is frozen at commit 56fc205 (rtl/ and design.json as of that commit). The last open
question was the write-back handshake (the row corrector's wb_address through the frame buffer's
wb_ready to the corrector's discard count), which missed setup by 2.274 ns at the sign-off of
run 34. That path's miss came from a hold buffer of the tree stage and adverse clock skew, not
from its logic depth; with the write-back request held at the stack's west end (0e1170f) on run
34's floorplan, the tree stage of run 39 has its worst path on a clock gate's enable
(-0.164 ns, from u_rs_solver.window), and the discard count is not among its ten worst core_clk
endpoints. From this commit on, an
RTL change needs a reason from a report, a review finding or a failing test, named in its
commit message.

Test, spares and the B0 stepping
--------------------------------

Scan uses sixteen chains, stitched by placement, with the axi_clk flops in a chain of their own:
fifteen chains of 1,680 flops and one of 161 for commit 20b0748. Scan flops, clock gates and
reset synchronizers are bypassed or held by scan_mode and scan_en, and no chain ends on a
synchronizer's first stage.

Spare groups of two scan flops on the clock tree and in the chains, NAND2, NOR2, two inverters,
XOR2, MUX2 and tie-high and tie-low cells sit on a grid, so that every placeable point is within
100 um of one, the rows of the SRAM stack's channels included. On the corrected outline that takes
265 groups at the grid's reach of 96 um, 93 more than the rows outside the stack alone, since the
channels hold the frame buffer's capture, write-back and readout logic. The design has 268, of which ten are clocked by axi_clk for the B0 status
bit, about 2.5% of the instances.

B0 change 1 needs each GFEC codeword's solved count beside the readout correction enable, on the
net codeword_solved_count. B0 change 2 needs a per-frame stage-two-uncorrectable event in the
axi_clk domain (status_hook_s2_uncorrectable), a reserved STATUS bit that reads 0, the STATUS
write-one-to-clear strobe and read select, and a spare input of the interrupt OR (irq_hook_spare).
These nets carry keep attributes in the A0 RTL, and the floorplan check confirms that each is in
the A0 netlist.

The B0 ECO (flow/eco_b0.tcl, `make b0`) starts from the A0 routed database and changes only
connections, so only the touched nets are routed again, on met1 to met4. Each gate is taken
from the spare group nearest the pins it joins, and each change must stay within 30 spares.
Synthesis kept the named hook nets, but it often drives the logic from a copy behind buffers,
or from the complement ahead of an inverter that only holds the name. A gate therefore goes on
the source net of the signal and takes over all of its loads, including that inverter.

- Change 1 gates each of the 16 correction enables with bit 3 of its codeword's solved count.
  A MUX2 selects the tie level that means no correction (low for the enable, high for its
  complement). Once a group's MUX2 is taken, a codeword nearer to that group uses its NOR2 and
  an inverter instead, so the change takes 16 to 24 gates.
- Change 2 takes two flops of axi_clk groups and eight gates: five MUX2, one NAND2, one NOR2
  and one inverter. One flop holds STATUS bit 4 with the axi_clk reset. The other holds bit 4 of
  the write data, whose A0 flop was removed in synthesis, and has its reset tied high because
  held_data has no reset. The irq OR is a MUX2 with one input tied high, since irq_hook_spare
  is driven from a tie cell through a buffer and has no load in the A0 netlist.

The two flops are renamed after the registers they hold (u_regs.status_s2_uncorrectable_reg and
u_regs.held_data[4]_reg, with output nets of the register names), because sign-off's RTL check
pairs registers by name and would pair them with the spares of the same name in the RTL. The
B0 configuration's frozen check therefore allows the spare flops' names to change, and the
same check of the base layers still holds every cell in place. The stage fails if a change
needs more than 30 spares or if any cell is added, moved or given another master, and it saves
the B0 database, netlist and GDS in build/b0/flow.

B0 may change mcon, met1 and the layers above. Its GDS is compared with A0's by a flat XOR of
every layer through li1: the wells, diffusion and tap, implants and threshold adjusts, poly, npc,
licon1 and li1, with their pins, labels and area markers and the mask layers derived from them.
Any difference fails the hand-off.
