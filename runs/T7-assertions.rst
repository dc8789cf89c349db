T7: two assertions that fired on legal input
============================================

Release 3.0 (commit 35ff1d8) stops the simulation of two legal cases with an assertion, although the data of both
is right. An assertion must hold in every allowed configuration, so we mended the premise of each and left the data
path as it was. Both faults came from a premise that missed a legal situation: a line of one sample, and a channel
whose clock runs only for coefficient accesses.

Cause
-----

``deskew_hunt_drained`` (``rtl/deskew.sv``) checks that one cycle into hunting an enabled FIFO holds no word ahead of
its first line sync. It took every cycle with ``in_line`` 0 as hunting. With ``LINE_LENGTH`` 1, or 0, which the deskew
takes as 1, a line starts and ends in the same cycle (``start`` and ``last`` together), so ``in_line`` stays 0. That
cycle pops the sync head and drains nothing, because ``drain`` is 0 while the head has sync, so a word arriving then is
pushed. In the next cycle the assertion saw the new head without sync. The FIFO drains that word in the same cycle,
so the lines were right and only the premise was wrong.

``a_no_fix_on_emit`` (``rtl/resampler.sv``) checks that the emit branch of the phase accumulator never meets a pending
``fix_next``. A stopped channel is clocked only while a coefficient access is pending (``channel_clock_on`` in
``rtl/pteropod.sv``). A line start of the other channels in such a cycle sets ``fix_next``, the clock then stops
with it held, and the next access clocks the unit in a cycle in which the other channels emit. With ``line_enable``
0 the emit branch is not taken, the fix step runs as usual and the next line start reloads ``fix_next``, so the
assertion guarded nothing there.

Fix
---

- ``deskew_hunt_drained`` now requires ``!start`` in the past cycle as well, so only a hunting cycle that started no
  line counts.
- ``a_no_fix_on_emit`` now checks ``emit && line_enable && fix_next``, the condition under which the emit branch
  would be taken over the fix step, as ``a_emit_has_window`` and ``a_issue_has_coefficient`` already do.

The plan states that ``line_length`` 0 and 1 both give lines of one sample and what ``deskew_hunt_drained`` checks,
and the interface note states the rule for ``LINE_LENGTH`` 0. The model had looped forever on ``LINE_LENGTH`` 0 and
refused a ``LINE_LENGTH`` write between lines. It now gives a line of at least one sample and takes such writes,
with unit tests of both.

We went through every other assertion in ``rtl/`` for the same two causes:

- A line of one sample. ``deskew_no_stall`` needs ``in_line``, which such a line never sets. The lockstep's
  ``a_first_ends_previous`` holds because the line's start marks its slot final. A line of fewer than ``TAPS`` samples
  has no pixel, so the delay line's, normalizers', fusion's and labeler's checks see a line end without pixels, which
  they allow. None fired in the runs below with gaps of 100, 2 and 0 samples.
- A unit whose clock can stop. Only the resamplers, normalizers and their dividers run on a channel clock. The
  resampler's other checks either need ``line_enable`` or hold with no pop, and the normalizers' checks need
  ``in_valid``, which is 0 for a channel that is off. ``update`` needs 512 pixels, and the divider ends within the
  40 cycles that a channel runs on after its last line. The deskew entries, register file, labeler and sizer have
  gated flops, but their assertions are clocked by clk_core.

No other assertion needed a change.

Bench and targets
-----------------

``model/make_cases.py`` writes two cases:

- ``line_length_one``: file lines of 8 words, LINE_LENGTH 8 for lines 0 to 2, 1 written before line 3, 0 before line
  11 and 8 before line 19. Lines 3 to 18 carry source lines of 1 to 8 samples, and the rest of each file line is
  blanking. The bench runs it with ``+gap=100``, so 100 samples of blanking follow each line, lanes near 100 MHz.
  Thresholds of 0 light every valid pixel, so the 6-pixel lines make two particles, the second closed by the timeout.
- ``coef_stopped``: five lines on channels 0 and 1 with channel 2 off, 2,560 pixels and 8 records.

The bench test ``coef_stopped`` enables every channel, stops the case's disabled channel and polls ``STATUS`` until
its stopped bit is 1. It then writes all 128 coefficient words of that channel and reads them back while the five
lines play, and checks pixels, records, flags and the words read. An access clocks the stopped channel for 4 of its
about 20 core cycles, and the line start must fall on the last of them. Back-to-back accesses without that timing
fired nothing on release 3.0 with any of six seeds. The lanes therefore stop before each line sync, and the access releases
them 0, 1 or 2 core cycles after the APB edge that raises its request.

``make bench-asserts`` runs both on ``rtl/`` and ``make bench-asserts-previous`` on release 3.0's RTL, which must
fail on its own assertion alone with every bench check passing. Both are in ``make ci`` after ``bench-previous``.

Runs
----

On release 3.0's RTL::

    line_length: exit 1, 0 bench errors, BENCH PASS, failed assertions: deskew_hunt_drained x32
    coef_stopped: exit 1, 0 bench errors, BENCH PASS, failed assertions: a_no_fix_on_emit x2
    bench-asserts-previous: each run fails on release 35ff1d8's RTL on its assertion alone

``deskew_hunt_drained`` first fails at 12,821.3 ns in lanes 0 and 1 (``g_check[0]``, ``g_check[1]``), on aligned line
3, the first line of one sample, and then on each of the 16 such lines. Lane 2 runs 4 samples behind the others and
never fails, since its sync arrives last. ``a_no_fix_on_emit`` fails in ``u_resampler2`` at 19,229.3 and 39,270.4 ns. At 7.5 ns the
counts are 32 and 3.

On ``rtl/``::

    line_length: exit 0, 0 bench errors, BENCH PASS, failed assertions: none
    coef_stopped: exit 0, 0 bench errors, BENCH PASS, failed assertions: none
    bench-asserts: both runs pass on rtl/ with no assertion failing

    BENCH CASE line_length_one done: 36 pixels, 2 records (0 lost to overflow), ERROR 0080
    BENCH COEF channel 2 stopped after 1 polls: 256 accesses, 188 of them beside lines, 5 released lines

Both cases also pass at 7.5 ns, ``coef_stopped`` with seeds 1 to 3, and ``line_length_one`` with ``+gap=2 +tight``
and ``+gap=0 +tight +ppm=-3000``.

=====================================  ===========================  ===========================
run, 8.51 ns                           release 3.0 (35ff1d8)        rtl/ after the fix
=====================================  ===========================  ===========================
line_length_one, bench checks          pass                         pass
line_length_one, assertion failures    32 deskew_hunt_drained       none
coef_stopped, bench checks             pass                         pass
coef_stopped, assertion failures       2 a_no_fix_on_emit           none
=====================================  ===========================  ===========================

To show that each mended assertion can still fail, we broke two copies of the fixed RTL in the build folder,
without committing them, and ran ``make bench-asserts`` on them (``RTL`` set to the copy):

- The deskew with the arriving word pushed while draining (the ``!(drain && !sync_held && !sync)`` term removed from
  ``push``): ``deskew_hunt_drained`` fails 126 times in ``line_length_one``, in lanes 0 and 1, and every bench check
  passes, because the next hunting cycle drains the word.
- The resampler without the clear of ``fix_next`` in the fix step: ``a_no_fix_on_emit`` fails 4 times in each of
  ``u_resampler0`` and ``u_resampler1`` in ``coef_stopped`` and never in the stopped ``u_resampler2``, and the bench
  fails with a missing pixel.

Sign-off's bench check on the fixed sources passed::

    signoff run signoff/pteropod_compact.toml --only bench --out build/signoff/bench_asserts
    PASS  bench        19 of 19 items passed, 48 s
            note: the runs took 53 s in all; over 40 s makes gatesim and mutants slow

The same check on the commit before these changes took 55 s on the machine at that time, so the sum over 40 s comes
from the load and not from the bench. ``python3 -m unittest`` ran 110 tests, all passing.

Not checked
-----------

- The runs in ``line_length_one`` score 0, because no line has 512 pixels for the normalizers. Its pixels are
  compared in column and count, and its records in area and columns.
- The lane stops of ``coef_stopped`` are tuned to the crossings of this RTL. A change of either crossing can move the
  line starts off the accesses' last cycle, and only ``bench-asserts-previous`` would show that.
- Lines of one sample with the lanes at the core rate, and lines of 2 samples, were not run.
- Sign-off's other function checks (coverage, mutants, gatesim) were not run, and the bench's 53 s was over the 40 s
  that sign-off allows on this machine.
