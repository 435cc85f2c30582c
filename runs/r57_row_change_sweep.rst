Run 57: GFEC row changes, the six-entry list queue and its sweep
================================================================

Cause
-----

A line burst over the end of a GFEC row left codewords of the next row uncorrected and uncounted.
In fecrx_rs_corrector every codeword gets one list-read slot every 8 cycles, and a slot reads one
list word of two entries. A codeword asked for a word only while at most two of its four queue
entries were taken, and for the next row's first word only once every word of the row in readout
had landed. With an odd count at a row's last degrees the row's last word holds a single entry,
and it could go out only after two visits had made room; the next row's first word went out a slot
later, and for half of the slot phases it landed after the codeword's visit of degree 254. An entry
that lands after the visit of its degree is never popped, so the codeword's whole list for that
row stalled behind it.

Repair
------

Commit 08eb147: the queue holds six entries, and a codeword asks for a word while at most four are
queued, or five when the word holds a single entry. The row's last words and the next row's first
word are then queued before the row's last visits. The GFEC latency stays 2,048 cycles.

Tests
-----

The bench's gfec_burst run gained twelve frames (commits 08eb147 and a4e8c85):

- the burst over the last 20 words of row 0 and the first 4 of row 1 (5 errors at degrees 4 to 0
  in every codeword of row 0, 1 at degree 254 in row 1), and one of 16 + 20 words over the same
  change;
- nine frames with errors at every codeword's last and first degrees (k at degrees k - 1 to 0, k
  from 1 to 7 by codeword, row and frame, and 7 - k, 8 - k in codeword 15, from degree 254 down),
  at each start cycle modulo 8, frames 4 and 5 back to back;
- one frame with 32-word bursts at word 406 of rows 0 and 2 and 4 errors in every codeword of rows
  1 and 3 (see Mutants below).

On the RTL before 08eb147 (its rtl/ with the new bench) the run fails at the first of these frames:
``BENCH FAIL cycle 67464: client_data 06e1d64a, expected 06e128dd (frame 18 word 1020)``, row 1's
word 0. With the two bursts taken out it fails at the first of the nine (frame 17, word 1021). On
the repaired RTL the bench's twelve runs pass at LOCATORS 6 and 8, in A0 and in B0 (the patches of
eco/ applied), built with the sign-off's Verilator options outside the sign-off.

The row-change sweep (``make gfec-row-sweep``, scripts/gfec_row_sweep.sh) runs the bench's
gfec_row_sweep test, which design.json does not list, at 144 seeds: every codeword of the rows that
end a tested change has k errors at degrees k - 1 to 0 (1 to 8), every codeword of the rows that
start one has m errors from degree 254 down (0 to 8), and sixteen frames take each start cycle
modulo 8 twice, once back to back with the next frame. One role tests the changes from row 0 to 1
and from 2 to 3, the other those from 1 to 2 and from row 3 into the next frame's row 0.

==========================================  ==========================================
Sweep                                       Seeds passed
==========================================  ==========================================
RTL before 08eb147, LOCATORS 6              112 of 144
A0 at a4e8c85, LOCATORS 6                   144 of 144
A0 at a4e8c85, LOCATORS 8                   144 of 144
B0 at a4e8c85, LOCATORS 6                   144 of 144
B0 at a4e8c85, LOCATORS 8                   144 of 144
==========================================  ==========================================

The sweeps ran at three seeds at a time beside the layout run; each took about 10 minutes,
with about a minute of Verilator build. The 32 seeds that failed before the repair are exactly those with k of 5 or 7 and m of 1 or more,
in both roles; each failed at frame 0, at word 1020 (role 0) or 2040 (role 1), so the later frames
of those seeds did not run.

Mutants
-------

The first sign-off run of the bench, coverage and mutants on 08eb147 passed, but a fourth control
mutant survived: in u_rs_locator[5], the condition that holds list_write_address while a write waits
for its grant, stuck at 1. gfec_burst had caught it before the repair. The mutant moves a waiting
write's address to the next word's, so only a write that waits a cycle shows it, and locator 5's
writes waited only while readout fetches held list port A. The deeper queue fetches a burst's
first three words ahead of it, so gfec_burst's fetches no longer met those writes. An emulation of
the mutant (a copy of the locator in instance 5 alone) over bursts at words 380 to 426 of rows 0
and 2 with 4 errors in every codeword of rows 1 and 3 was caught at every start phase for bursts at
words 404 to 410, and at some phases from 402 to 412; the frame at word 406 went into gfec_burst.

With it (commit a4e8c85), ``signoff run signoff/fecrx.toml --only
lock,design,bench,coverage,mutants`` passed: bench 16 of 16 (the twelve runs took 40.0 s in all,
beside the layout run and the sweep), coverage 98.96% of lines and 98.22% of branches, mutants 30
of 30 and 17 of 20 in control. The three control survivors are the ones listed before the repair
(fetch_index bit 2 of codeword 11, wb3_valid in the row corrector's write-back, abort_tag in the row
syndrome's stop request).

Synthesis
---------

Run 58's synthesis of 08eb147 gave 102,808 cells (run 55: 101,144): the 32 more 16-bit entries of
the queues and their selection.
