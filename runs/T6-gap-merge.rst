T6: merge passes against the delay lines
========================================

At equal pitches the plan allows every delay from 0 to 511 and promised that a line gap shorter than the labeler's
gap pass loses nothing. Release 3.0 does not keep that promise, and release 3.1 keeps the fault. This record gives
the runs that show it and the reason it is not repaired in the compact part.

Cases
-----

``model/make_cases.py`` writes two cases from the same drawing. From line 6, blocks of three lines repeat: 30 single
pixels at columns 100 to 216 and a two-pixel particle at column 400, one run from column 98 to 218 under the 30
pixels (30 logged pairs), and an empty line. Lines are 514 samples with two samples of blanking, the lanes run at
100 MHz, every channel has pitch 1.0 and the same delay, and ``LINE_TIMEOUT`` is 0x200. ``gap_merge_511`` has 16
lines at delay 511 and ``gap_merge_100`` 22 lines at delay 100. The model gives every pixel and record exactly and
no ``delay_overrun``, which is what the plan asked of the design.

``make gap-merge`` runs both in the bench with ``+tight`` (latency unchecked)::

    gap_merge_511 at 8.51 ns: FAIL, 12 errors, first:
    BENCH ERROR 54175.7 ns [gap_merge_511] pixel 4122 (line 8 column 26): score fd31, expected fd2d
    gap_merge_511 at 7.5 ns: FAIL, 12 errors, first:
    BENCH ERROR 53611.0 ns [gap_merge_511] pixel 4121 (line 8 column 25): score fd2f, expected fd34
    gap_merge_100 at 8.51 ns: FAIL, 12 errors, first:
    BENCH ERROR 70821.2 ns [gap_merge_100] pixel 5660 (line 11 column 28): score fd3f, expected fd47
    gap-merge: the delay lines overrun behind the merge passes

The runs give the same lines on release 3.0's RTL and on release 3.1's, since neither changes the labeler's pass or
the delay lines. The target is not part of CI.

Cause
-----

A probe (a second top module in the simulator, not committed) counted the first pass of ``gap_merge_511``. It took
389 core cycles at 8.51 ns and 390 at 7.5 ns (``13 + 11 P + 2 H`` with ``P = 30`` and ``H = 23``), and the lockstep
was held for 378 and 376 of them, because the labeler takes nothing from its inbox while the pass runs. The deskew
goes on writing about 320 aligned samples a channel into the delay lines during that hold, and at delay 511 a line
has room for one. The next line's first pixels are then read from overwritten positions.

At 8.51 ns the case is also beyond the labeler's throughput. A block of three lines brings 1,548 lane samples, or
1,819 core cycles at 0.851 samples a cycle, and the labeler needs 1,536 cycles for the pixels, 389 for the pass and
about 30 for the other line ends. Each block therefore leaves about 130 cycles of hold that later idle cycles do not
pay back, and at delay 100 the 412 positions of room are gone after the third block (line 11). At 7.5 ns the same
block has 2,063 cycles, so the hold is paid back within the block.

Why the compact part keeps the fault
------------------------------------

A repair must keep the lockstep running while the pass runs, since at delay 511 no sample can wait in the delay line.

- Holding the samples that arrive during a pass of 389 cycles takes about 330 pixels of the labeler's input at 26
  bits, 8.6 kbit, against the inbox's 24 entries. As flops that is about 0.5 mm2, nearly half the compact part's
  placed standard cells, and the compact part has no free macro.
- Even with that storage, the three-line blocks at 8.51 ns need more labeler cycles than the lines bring, so the
  storage fills after a few blocks. Only a labeler that takes the next line's pixels while the pass runs meets
  them, and its root lookups, entry updates and LBL writes would then race the pass's unions. That is a new labeler
  design and its verification, not a repair of the 3.0 RTL.

The plan now states the rule that holds: samples that arrive while the lockstep is held count towards
``delay + lag <= 511``, and passes closer together than the blanking and idle cycles can absorb add up.

Unchecked
---------

- The boundary delay for a given pass length was not swept. The plan's rule is derived from the pass formula and
  the lane rate, and the two cases sit on either side of it only at their own delays.
- The 7.5 ns grade at delay 100 was not listed: its pixels and records came out exact in a trial run, but the
  bench's end of case read ``ERROR`` before the line timeout had fired behind the held lines.
