Run 2: mutation and coverage checks
===================================

``signoff run signoff/fecrx.toml --only mutants`` and ``--only coverage`` on commit c23f2d4.

Result
------

::

    PASS  coverage  lines 98.037 % (1998 of 2038), branches 96.046 % (583 of 607)
    PASS  mutants   all 93.333 % (28 of 30), control 70 % (14 of 20)

Both passed their bars, but eight mutants survived: a stage-two root count reset value, the
reset synchronizer bypass in scan mode, the egress frame record match for a cut frame, a GFEC
list fetch index bit, the GFEC row abort compare, a list write grant condition, the stage-two
read-and-clear of one codeword, and a write-back flip register.

Fix
---

The bench got directed cases for each survivor that can be seen at the ports, written from the
interface specification. The interface specification gained one rule, that scan capture mode
(scan_mode high, scan_en low) works as functional use with the reset ports acting directly,
which the resets run now tests. The new cases are listed in commit e7cc066, and the figures after the fix are from the same two checks run on that commit's bench.

Three mutants still survive, and no port behaviour was found that they change:

- rs_syndrome's row abort compare stuck at 1. A cut seen while a row's last word is in the
  syndrome input register can only come at word 1020 (r + 1), where the compare is true anyway.
  A monitor in a copy of the RTL saw the case only at words 1,020 and 3,060, true both times.
- frame_buffer's wb_old_flip loaded while no write-back read returns. The flip mask reaches the
  counts only in cycles where the return is valid, and there both designs load the same value.
- rs_corrector's fetch index bit inverted. Each codeword reads its index only in its own fetch
  slot, every 8 cycles, and every write lands an even number of cycles before the next read, so
  the inversion cancels. A copy of the RTL with the mutant in each of the 16 codewords passed all
  ten runs (160 runs) with no fetch out of range. This is an argument from simulation, not a
  proof.

None of the three was proved equivalent by the tool within its time limit.

=================  ==============  ==============
Figure             Before          After
=================  ==============  ==============
mutants, all       28 of 30        30 of 30
mutants, control   14 of 20        17 of 20
lines covered      98.037 %        98.283 %
branches covered   96.046 %        96.376 %
bench time         32 s            34 to 37 s
=================  ==============  ==============
