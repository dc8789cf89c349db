T11: cases for the delay line's mutant survivors
================================================

Sign-off's mutant check on release 3.3's RTL (a partial run with the bench, mutant and coverage checks at 8.51 ns)
left three mutants of ``rtl/delay_line.sv`` alive among the 30 of all kinds:

- 23: ``pending_held && pending_next`` stuck at 1 in the term that decides whether a pending line is read on
  (``read_on``).
- 24: ``!line_done`` stuck at 1 where ``pending_next`` is loaded.
- 26: ``pending_held`` without its reset.

A pending line is read on into the same FIFO only when it starts right after the current line's last sample. It
can start elsewhere only if ``DELAY`` changes between the two line starts, and a line waits as pending at all only
behind a line of about 4 to 10 samples (4 to 8 at 7.5 ns), which we found with a print added to a scratch copy of the
RTL. The testbench could not write a register while the line before still ran, so we added that: a case's write can
now go out a given number of core cycles after the line before reaches the lane pins (commit 1992eef).

Case ``delay_in_line`` repeats a line of 300 samples and two lines of 4, each ended by the next sync, so every four
lines average at least 64 samples. Channel 2's ``DELAY`` alternates between 40 and 70, written 4 cycles after the
block's last line of 4 samples reaches the pins. On rtl/ it passes at both grades, and with mutant 23
(``tests/cases/delay_in_line/delay_line.patch``) it fails at both::

    BENCH ERROR 36406.8 ns [delay_in_line] pixel 1838 (line 6 column 0): score 0000, expected fffe

``make mutant-cases`` and ``mutant-cases-bad`` now take one patch of any RTL file from each case folder, and run
``bank_late_read`` and ``delay_in_line``.

=======  =============  ===========  ===========  ===================================================
longer   write wait     rtl/         mutant 23    note
line     (cycles)       8.51 / 7.5   8.51 / 7.5
=======  =============  ===========  ===========  ===================================================
256      2              FAIL / FAIL  FAIL / PASS  ``a_keep_in_reach`` fails on rtl/ (``delay_keep_early``)
256      4 and 6        PASS / PASS  FAIL / PASS  mutant alive at 7.5 ns
256      8              FAIL / PASS  FAIL / PASS  wrong pixels as if the write came a line late, not looked into
300      2              FAIL / FAIL  FAIL / FAIL  ``a_keep_in_reach`` fails on rtl/
300      4              PASS / PASS  FAIL / FAIL  ``delay_in_line``
300      6              PASS / PASS  FAIL / FAIL
300      8              FAIL / FAIL  FAIL / FAIL  wrong pixels as if the write came a line late, not looked into
=======  =============  ===========  ===========  ===================================================

Mutant 26 cannot change the outputs. ``pending_held`` matters only through ``read_on``, and ``pending_next`` is reset
and set only together with ``pending_held``, so an unreset ``pending_held`` is never seen. Runs of the reset tests
with random start values on a variant of channel 1 alone all passed. Mutant 24 needs a third line to start in the
cycle in which the current line ends, after a middle line that had all its samples taken, with a ``DELAY`` write
between the middle and third line starts. In 487 pending loads over our runs, lines overlapped that way only after a
middle line of 1 sample, which the resampler never takes, so it has no case and is not proven equivalent.

Misses found
------------

- ``delay_keep_early`` (lines of 256 and 4 samples, inside the line-period rule) writes ``DELAY`` 2 cycles after
  the sync of a line of 4 samples. The delay line then reads on for a pending line whose start the new ``DELAY``
  moved: ``a_keep_in_reach`` fails and pixels come out wrong by one LSB at both grades::

      BENCH ERROR 38585.3 ns [delay_keep_early] pixel 2308 (line 11 column 0): score fffe, expected ffff

  ``make delay-keep`` runs it and fails, as a listed miss outside CI. The RTL was not changed for it.
- ``delay_in_line`` itself, run after the other cases of the sign-off bench's eleventh run with its seed 11, leaves
  the first pixel of line 12 0.2 ns after its bound at 8.51 ns, inside the rule::

      BENCH ERROR 1422217.7 ns [delay_in_line] pixel 2442 (line 12 column 0) left at 1422213.5, deadline 1422213.3

  Run alone it passed with seeds 1 to 14. The likely cause, not confirmed, is that a pending line which the new
  ``DELAY`` moved is fetched again from its own start. ``make delay-keep`` runs this too, and the case stays out
  of the sign-off bench. With lines of 200 samples, which the rule excludes, and ``DELAY`` switched during a line
  of 6 samples, first pixels left up to 5 ns late at 8.51 ns.

Not checked
-----------

- ``delay_in_line`` depends on where the write lands, which the bench cannot see. Only its expected pixels show
  that it landed in the line before, and the wait was chosen from the runs above.
- The patch mutates all three delay lines, where sign-off mutated one.

Repair
------

Both misses had one cause in ``rtl/delay_line.sv``. When a pending line was not read on, because the new ``DELAY``
had moved its start away from the current line's end, its start cycle took neither the read-on branch nor the
restart. Nothing was read in that cycle, ``read_pos`` was loaded with ``pending_start`` for the next one, and
``read_index`` kept the count of the line before. A trace of channel 2 in ``delay_keep_early`` at 8.51 ns shows it:

- 38411 ns: the first line of 4 samples of a block starts from its sync at 2286, with ``DELAY`` 40. The write is
  staged 17 ns later and copied at 38445 ns, before the second line of 4 samples starts.
- 38453 ns: that second line waits as pending at 2260 (``DELAY`` 70), not at 2290, so ``pending_next`` is 0.
- 38462 ns: it starts from pending without read-on, with ``read_index`` still 5 from the line before.
- 38496 ns: the longer line waits as pending at 2264, right after the second line's end, so ``pending_next`` is 1.
- 38530 ns: it is read on with ``read_pos`` 2266 and ``read_index`` 11, 5 ahead of the 6 reads made since 2260, and
  ``a_keep_in_reach`` fires.

In ``delay_in_line`` the same start cost a cycle. Channels 0 and 1 read on while channel 2 issued its first read of
the moved line one cycle after the line start, so the first pixel of the block's longer line waited for channel 2.

The fix makes such a start a restart from ``pending_start`` and ``pending_lead``, with ``read_index`` cleared and a
read issued in the start cycle, as a line that starts at its sync already does. A start that is read on (``keep``)
is unchanged, no assertion changed, and the change is 11 lines. Mutant 23's patch only moved with the lines around
it, and it still fails ``delay_in_line`` at both grades.

``delay_keep_early`` still failed on the same 4 pixels. Its write lands in the block's first line of 4 samples
(above), and by the interface the new ``DELAY`` then holds from the second one, while the case expected it from the
next longer line. The case was wrong, not the RTL, and it is now made so that the model takes the new ``DELAY`` from
the second line of 4 samples. The case generator can only time a write from the line before the one that it belongs
to, so the write now goes out 6 cycles after the first line of 4 samples reaches the lane pins, where it went 2
cycles after the second line before, which is about a cycle earlier. Lanes, registers and records are the same, and
4 expected pixels changed. The new case passes at both grades on the repaired RTL. On the old RTL it matches every
pixel but fires ``a_keep_in_reach`` 6 times at each grade, so ``make delay-keep`` now passes only when a run also
exits without a failed assertion, and ``make delay-keep-previous`` must fail on commit 88ba6f3's RTL.

First pixels of the block's longer lines in ``delay_in_line``, after the cases of the sign-off bench's eleventh run
(seed 11), as time left before their bound in ns:

=======  ==================  =====================================  ========================================
period   version             lines 6, 9, 12                         lines 15, 18, 21
=======  ==================  =====================================  ========================================
8.51 ns  before              1.06, 0.44, -0.18                      7.71, 7.09, 6.47
8.51 ns  after               9.57, 8.95, 8.33                       16.22, 15.60, 14.98
7.5 ns   before              13.35, 18.35, 15.85                    13.35, 25.85, 15.85
7.5 ns   after               20.85, 25.85, 23.35                    20.85, 25.85, 23.35
=======  ==================  =====================================  ========================================

====================================================  ===========================  ===========================
run                                                   before                       after
====================================================  ===========================  ===========================
``delay_keep_early`` as first made, 8.51 / 7.5 ns     4 / 4 pixels, 5 / 6 fires    4 / 4 pixels, no fire
``delay_keep_early`` as made now                      PASS / PASS, 6 / 6 fires     PASS / PASS, no fire
``delay_in_line`` after the eleventh run, 8.51 ns     first pixel of line 12 late  PASS
``delay_in_line`` after the eleventh run, 7.5 ns      PASS                         PASS
``delay_in_line`` after the ninth run, 8.51 ns        first pixel of line 15 late  PASS
``delay_in_line`` after the sixth run, 8.51 ns        first pixel of line 21 late  PASS
the 12 sign-off bench runs at each grade              not run                      24 of 24 PASS
====================================================  ===========================  ===========================

A "fire" is a failure of ``a_keep_in_reach``. The table of writes above was run again, with its cases made the same
way. Every row gives the same pass or fail on pixels as before, and no row fires an assertion. The rows with a write
2 cycles after the sync match the model with the new ``DELAY`` from the block's second line of 4 samples, pixel for
pixel. The rows with a write 8 cycles after it match, in their first 12 errors, the model with the new ``DELAY`` one
line later than the case expects. There the write is staged in the cycle in which the deskew starts the next line
(8.51 ns) or in the cycle after (7.5 ns), and it is copied only after that line.

``make line-ends``, ``short-line-stall``, ``gap-merge``, ``mutant-cases``, ``mutant-cases-bad``, ``bench-asserts``,
``scan-end``, ``presetn-slow-core``, the RTL part of ``xcheck``, ``lint`` and the unit tests pass on the repaired RTL.

Open
----

- A write staged in the cycle in which the deskew starts a line, or in the cycle after, is copied only after that
  line. The interface does not say in which line such a write lands.
- The restart now depends on ``keep``, whose compare of ``pop_index`` with ``line_samples`` lies before the ALN
  macro's read address. Its timing is in the layout's own record and sign-off (L26, F34, F35).
