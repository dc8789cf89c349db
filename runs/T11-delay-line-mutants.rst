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
