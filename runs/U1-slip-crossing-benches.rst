U1: slip benches on release 1.1 and release 1.2
===============================================

Release 1.1 passes each lost sample to clk_core as a toggle, so two losses between two core samples cancel. We
reproduced that on release 1.1's RTL before changing anything, with two benches that the test patch
(``eco/tests.patch``) adds to the copy of the sources, and ran the same benches on the patched RTL.

- ``tb/slip_crossing_tb.sv`` is a unit bench of ``lane_receiver``. The lane sends numbered samples, and the bench
  finds each loss as a gap in the words read out, so it needs nothing inside the design. It runs clk_core at 1/3,
  1/2, 0.85, 1, 1.175, 2 and 3 times the lane clock, stops each clock and both, sweeps a write-1-to-clear of a flag
  modelled on the register file's equation over every core cycle of a handshake, and applies ``lane_reset``,
  ``rst_core_n`` and ``rst_n`` alone in each cycle of a handshake. It checks that every loss gives a ``slip`` pulse
  within the bound (a), that every pulse has a loss of its own within the bound before it and after the last lane
  reset (b, c), that the crossing reports a loss after every reset (d) and that every loss after a clear sets the
  modelled flag (e). The bound at module level is 8 lane plus 12 core periods.
- The bench's ``lane_errors`` run gains a case that holds clk_core twice while the lanes overflow, then runs clk_core
  at exactly a third of the lane clocks, and reads, clears and reads ``ERROR_FLAGS`` over APB.

Release 1.1 (``make eco-unit-previous`` and ``make eco-case-previous``, both of which pass only if the bench fails)::

    BENCH CHECK a: 10910 losses reported within the bound, 985 dropped by a reset, 5217 late (179 after a clock restart)
    BENCH CHECK b: 4083 slips with a loss within the bound before them, 43 without
    BENCH CHECK d: 239 resets followed by a reported loss, 19 not, 0 with no loss to test
    BENCH CHECK e: 12745 losses set the modelled flag within the bound (11412 found it clear), 833 dropped by a reset, 3534 missed
    BENCH FAIL (a) sample 64 lost at 668.245 ns (ratio 1/3): no slip by 1108.245 ns, next slip at 3094.745 ns

    BENCH SLIP clk_core held for 40 lane periods: ERROR 001f
    BENCH SLIP every lane ran 3 times faster than clk_core: ERROR 0000
    BENCH ERROR 122775.1 ns [skew_ppm] ERROR 00000000 after every lane ran 3 times faster than clk_core, expected slip on every lane
    BENCH FAIL

The 1.1 crossing misses 5,217 losses at a third of the lane clock, 179 of them counted from a clk_core restart, and
raises 43 pulses with no loss of their own, from a lane reset that clears the toggle. At ratios of 1 and above it
misses none: after clk_core stops and restarts, the lane loses two more samples before the read pointer reaches
it, and a core at least as fast as the lane sees both toggles, so the flag is set after all. The top-level case
therefore fails on 1.1 in its third-rate part and not in its core-stop part, which passes on both releases.

Release 1.2 (``make eco-unit`` and ``make eco-case``)::

    BENCH SAMPLES 60174 sent, 17112 lost, 5636 unknown across a reset, 2005 slips, 258 resets, 784 clock stops
    BENCH CHECK a: 17104 losses reported within the bound, 8 dropped by a reset, 0 late (0 after a clock restart)
    BENCH CHECK b: 2005 slips with a loss within the bound before them, 0 without
    BENCH CHECK c: 2005 slips paired with losses of their own, 0 unpaired (2005 slips against 22748 losses)
    BENCH CHECK d: 258 resets followed by a reported loss, 0 not, 0 with no loss to test
    BENCH CHECK e: 17112 losses set the modelled flag within the bound (8009 found it clear), 0 dropped by a reset, 0 missed
    BENCH PASS

==========  =========================  ======================  ==========
clk_core    worst loss to next pulse   last loss of a burst    bound
/ lane                                 to its pulse
==========  =========================  ======================  ==========
1/3         240.0 ns (8.0 core)        100.0 ns                440 ns
1/2         160.0 ns (8.0 core)        no burst end            320 ns
0.85        111.2 ns (9.5 core)        no burst end            221 ns
1           93.8 ns (9.4 core)         103.8 ns                200 ns
1.175       95.4 ns (11.2 core)        105.0 ns                182 ns
2           72.0 ns (14.4 core)        82.0 ns                 140 ns
3           59.1 ns (17.7 core)        49.1 ns                 120 ns
==========  =========================  ======================  ==========

Each check was seen to fail on a deliberately broken copy of the 1.2 RTL, outside the repository: the acknowledge
not held through ``lane_reset`` (b, c), no pending bit (a, d, e), ``slip`` as a level (b, c), and an acknowledge that
falls only on the request's falling edge (a, d, e). Two faults were not caught. The core synchronizer reset to 0
reports a request already counted once more after ``rst_core_n`` alone, but within the bound of its loss, which
check (b) allows. The lane's acknowledge synchronizer reset to 0 matters only in the first lane edges after a lane
reset, when the buffer is empty and no loss can occur. Both are listed as open.

The bench's ``buffer_depth`` run failed on 1.2 as first written: the ninth word of its second burst is lost while
the lane still sees the acknowledge of the burst before, and the lane clock is then held, so the loss is reported
only when the lane runs again. The interface allows that (the bound counts from when both clocks run), so the
patched bench expects the flag clear after that burst and set after the next, which it is.

While writing the case we saw the resampler's assertion ``a_emit_has_window`` fire on the first edge after a
clk_core stop that follows the third-rate part, on release 1.1 and 1.2 alike, and the case therefore stops clk_core
only before that part. We tried to reproduce it later on the patched copy, outside the repository, with five
variants of the case: one stop of 40 lane periods after the third-rate part, the same stop while clk_core still ran
at a third, eight stops of 40 to 131 lane periods alternating with both rates, the two checked stop rounds moved
after the third-rate part, and those rounds with the first part left out. None fired the assertion, and each run
ended with ``BENCH PASS``. The simulator does report the assertion: a copy with its bound tightened to ``gap_now <=
-5`` fired it in all three resamplers. The earlier firing came from a draft of the case that was not kept, so its
cause is unknown and it stays listed as open.

Release 1.3 rebuilt the draft's stop and the five variants in the bench and found the cause in the bench's clock,
not in the RTL (U2).
