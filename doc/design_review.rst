Design review
=============

The plan has had three independent reviews, each given only the requirements and the plan and
each working concrete cases through it. The first review found thirteen faults (R1 to R13), the second six cases (C1 to C6),
and the third, of the solver's decision rule, the rules for cut frames and the clock-tree plan,
ten cases (D1 to D10); it worked the solver rule through every weight up to four and found no
fault there. Every fault below is fixed in the plan except D9, which is open, and R2 and R11,
whose fixes have not yet made the design route (runs 12 to 22). The cut-frame cases D1 to D7 were each run
on the bench against the RTL, which already handled all seven, so their fix is a rule stated in
the plan or the interface specification. The last column names the bench run (``+test=...`` in design.json) or flow step that covers it.

=======  ========  ==============================================  ================================================  =======================================
Finding  Severity  Failing case                                    Fix                                               Covered by
=======  ========  ==============================================  ================================================  =======================================
R1       serious   EFEC, GFEC, EFEC: stage-one terms of an         Read-and-clear after every frame in either        mode_changes, broken_frames
                   unsolved frame stay in the update array and     mode; clear all at the first EFEC frame of a
                   flip good bits of the next EFEC frame           stretch and when a frame is cut after row 0
R2       serious   SRAM edges and the list RAM had no room for     A channel on every macro edge (60 um inner,       CI floorplan check (channel widths);
                   their pins                                      40 um outer), list RAM band 480 um                global route of run 25 overflows by 7,746 tracks, most over the list RAM (open)
R3       moderate  GFEC list heads fall behind in a 16 x 8 burst   Six entries queued per codeword, a word asked     gfec_burst (its row-change frames);
                   and at a row change                             for at four queued (five for a one-entry word),   the row-change sweep (make gfec-row-sweep)
                                                                   both ports in a burst, next row fetched before
                                                                   readout
R4       moderate  Stage one writes back bits of a four-error      Roots held until the row is searched; only        efec_lanes
                   lane before it proves uncorrectable             lanes with root count = degree released
R5       moderate  Stage-two parity arrives before its codeword    Syndromes weighted by degree                      model tests, efec_clean
                   and is weighted wrongly under Horner's rule
R6       moderate  Stage-one parity numbered against its degree    Word 1019 - k carries x^k                         model tests, efec_clean
R7       moderate  B0 hook nets removed by A0 synthesis            Keep attributes; checked in the netlist           CI floorplan check
R8       moderate  A mode change finds an old-mode frame half      Each frame carries its mode to the egress;        mode_changes
                   delivered                                       overlapping frames dropped and counted
R9       moderate  Broken frames flagged wrongly and their half    A frame with a bad start or a valid drop is       broken_frames
                   codewords solved                                lost, not delivered, its state discarded
R10      moderate  No storage for valid and start over the delay   Client valid and start from frame records         broken_frames, mode_changes
R11      moderate  Utilization counted the channels as placeable   Channels count as halo; per-region figures        per-region utilization (run 6);
                                                                                                                     congestion maps of runs 12 to 27 (open)
R12      moderate  Write-back wrote port 0 in the wrong cycle      Read and write port 0, at t + 1 and t + 3         unit bench port_assertion (assertions on)
R13      moderate  The spare grid needs more than 2% of instances  About 110 groups; the share is stated             CI floorplan check (spare grid)
C1       moderate  Two write-backs of one word overlap and the     A write-back waits while the same word is in      efec_lanes (bits 5 and 4 of word 100)
                   second undoes the first                         flight
C2       moderate  A GFEC frame broken after its output started    client_valid falls at a stated offset and the     broken_frames
                   cannot be withheld                              frame counts lost; interface updated
C3       moderate  Port conflicts delay row 3's release past the   Stage-two update fed from the held roots, one     efec_lanes (words a, a+3, a+6 of row 3)
                   stage-two deadline                              a cycle, independent of the write-back
C4       moderate  A reset of one domain alone changes crossing    Crossing flops reset on clock edges, from copies  resets (core resets of one and two cycles at
                   signals between clock edges                     that also take a reset too short for any edge.    either axi_clk phase, AXI resets of under one
                                                                   No event is taken until two cycles after a        and two axi_clk cycles)
                                                                   core reset ends
C5       moderate  Paths from the mode bit are untimed when both   Mode left free in both functional modes           sign-off timing, both functional modes
                   functional modes hold it constant
C6       moderate  Clearing stage two for a lost frame erases the  Clear only when the cut frame may have            broken_frames
                   good frame before it                            released bits, which is after the previous
                                                                   frame's solve
D1       serious   EFEC A, one-word frame, C with A's tag: C's     Stage-one counts go to the whole frame of the     cut_frames (frames 20 to 22)
                   stage-one counts arrive while A still leaves    tag that has had none yet; rule stated
D2       moderate  A frame cut early while an older frame with     The egress drops the newest record, the frame     cut_frames (frames 7 to 9, 22 to 24)
                   its tag is in readout                           still arriving, whatever its tag; rule stated
D3       moderate  EFEC, GFEC of one word, EFEC: the clear at the  A GFEC frame that close to an EFEC frame is       mode_changes (frames 8 to 10)
                   second EFEC start wipes the first frame's       dropped and never reaches the frame bus;
                   stage-two syndromes                             reason stated
D4       moderate  A dropped GFEC frame writes lists over EFEC     Dropped frames hand off no row and write no       mode_changes (frames 1 and 2)
                   locators                                        list; stated
D5       minor     Cut after the first row undefined at word       1,020 words or more; what happens at 1,020 and    cut_frames (cuts at 1,019 to 1,022)
                   1,020                                           1,021 stated
D6       minor     Words shown of a GFEC frame broken at word      Stated by k: from k = 2,045, words 0 to           broken_frames (k = 2,044, 2,045, 2,047)
                   2,045 to 2,047                                  k - 2,045
D7       minor     GFEC frame after a lost EFEC frame looks        The drop rule counts from whole EFEC frames       mode_changes (frames 11 and 12)
                   dropped by the rule                             only; stated
D8       moderate  Branches balanced at the slow corner only: a    Coarse delay cell clkdlybuf4s50, which scales     clock report (slow and fast) of runs 11
                   delay cell that scales unlike the tree leaves   between corners as the tree's buffers do; fast-   and 12; sign-off hold at ff
                   axi_clk early at ff and costs hold              corner spread reported; hold repaired at ff with
                                                                   the test inputs free
D9       moderate  A gate copy adds its own delay, so its          Open. In run 11, 167 gated branches ended more    clock report; sign-off clocks and slack
                   registers can end late, which delay cells       than 0.12 ns late, at most +0.38 ns, partly from
                   cannot mend                                     a coarse cell's overshoot
D10      moderate  The client output budget caps core_clk's        Port budgets count from the registers' mean       sign-off timing (port budgets)
                   insertion delay                                 clock arrival, so insertion delay does not enter
                                                                   them; stated in the plan
=======  ========  ==============================================  ================================================  =======================================
