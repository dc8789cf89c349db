U2: resampler window after a clk_core stop
==========================================

The slip benches of release 1.2 held clk_core only before the third-rate part of the ``lane_errors`` run, because a
draft of that run had fired the resampler's assertion ``a_emit_has_window`` on the first edge after a later stop
(U1). We rebuilt the draft's stop and U1's five variants inside the ``lane_errors`` run, which sign-off's bench
check runs on the RTL and on both netlists, and added the mirror case and the stops at line ends:

- one stop of 40 lane periods after the third-rate part, the same stop at the third rate, eight stops of 40 to 131
  lane periods with the rates alternating, the two checked rounds after the third-rate part, and those rounds after
  a fresh third-rate part from ``rst_n``
- the draft's stop of 40 lane periods at each of 12 points of a line
- two clk_core stops per line at 0 to 23 running cycles after column 497, on a case whose pixels are all compared
  with the model
- one lane clock held for 4 periods in mid-line with the content checked against the model, and each lane held for
  40 periods in mid-line, after which the other two lanes must show ``skew_overflow`` and no lane ``slip``
- ``rst_n`` alone at the first falling edge after a stop that loses samples, followed by the checked clean case
- the column order of every pixel

The bench stays at twelve runs; the new parts take the ``lane_errors`` run from about 2 s to 4 to 6 s.

Failure
-------

At commit 30a397a (the new parts, release 1.2's bench clock) sign-off's bench check failed the ``lane_errors`` run
on the RTL, 18 of 19 items::

    BENCH SLIP clk_core held for 40 lane periods at line point 0: ERROR 0007
    BENCH ERROR 151412.9 ns [skew_ppm] pixel column 36 after column 36
    [151417.0] %Error: resampler.sv:324: Assertion failed in pteropod_tb.dut.u_resampler1.a_emit_has_window

The stop is the draft's case, 40 lane periods at line point 1 after the third-rate part. The waveform shows:

- The restart edge came at 151,408.665 ns and the assertion fired on the next edge, 151,417.175 ns, in channel 1 on
  aligned line 13 (line 4 of ``skew_ppm``).
- The lockstep was emitting column 42. The resampler had already taken that emit at the restart edge (phase 19,
  ``gap_now`` 0 to 1) and met it again as column 43, one sample short. The window held 0x143, 0x150, 0x14D, 0x149
  and 0x14C, and the taps used 0x14D, 0x149 and 0x14C, the same three samples as column 42.
- The east ports held ``pix_valid`` high with ``pix_column`` 36 and ``pix_score`` 0xFEB5 from 151,000.155 ns across
  the restart edge, so the bench read column 36 twice.

Cause
-----

The bench's clock process raised clk_core in the time step in which the release of the hold woke it. Verilator
5.046, which sign-off's bench uses, dropped that edge for every flop clocked straight from clk_core (the lockstep,
the delay lines, the lane read sides, ``pix_*`` and the bench's own edge counter), while the flops behind the
channel clock gates (resamplers and normalizers) took it. The resampler then ran one cycle ahead of the lockstep.
Each restart does this, and it fires the assertion only when the lost edge falls on an emit; otherwise the window
takes one extra sample unseen.

The RTL is not at fault:

- The team's simulator ran the same failing commit to ``BENCH PASS``, 6,144 of 6,144 checked pixels matching.
- Whether Verilator drops the edge depends on the rest of the bench. One more ``@(posedge clk_core)`` wait in a
  task made the same stop pass with the old clock, and a ``@(negedge)`` wait made it fail again. This is the likely
  reason why U1's five variants did not fire.
- Every release raised the edge the same way, so every earlier bench run with a clk_core stop ran this race.

Sweeps with the old clock, in Verilator:

======================================================  ======================================
stops                                                   runs that fired ``a_emit_has_window``
======================================================  ======================================
one stop of 12, 40, 75 or 130 lane periods, 23 phases   12 of 92, always resampler 1
eight random stops a run, at the third rate             0 of 60
eight random stops a run, at the nominal rate           10 of 60
eight random stops a run, rates alternating             7 of 60
======================================================  ======================================

One alternating run also fired ``deskew_hunt_drained`` and a record sequence error.

Fix
---

After a hold the bench's clk_core now gives a low phase of half a period before its first edge (commit 8fea5ac). A
stop is then half a period longer, and no stop is moved, removed or shortened. No assertion changed. With it:

- At the first edge after each of 54 checked releases the lane read pointers, the delay-line write count and the
  emit advance together.
- The ``lane_errors`` run passes in Verilator and in the team's simulator, with 6,144 of 6,144 pixels matching
  the model after the checked stops.
- 90 further runs with eight random stops each passed, and so did 210 runs in all with the new clock, with neither
  ``deskew_hunt_drained`` nor a sequence error.

The interface (``doc/interface.rst``, Lines that lost samples) now states what a line that lost samples sends:
every pixel in column order from column 0, at most 512, with scores undefined from the loss on. The bench checks
the column order on every pixel and compares every pixel with the model where no sample is lost.

============================================  ===================  =====================================
figure                                        30a397a (old clock)  8fea5ac (fix)
============================================  ===================  =====================================
sign-off bench check, RTL                     18 of 19             19 of 19
line / branch coverage                        98.92 / 96.66%       98.92 / 96.95%
mutants caught, all / control                 27 of 30, 15 of 20   27 of 30, 15 of 20
bench runs summed, one at a time              23.8 to 28.4 s       27.1 to 29.2 s
synthesized netlist                           54,207 cells         the same file (SHA-256 0b54a69d96db)
============================================  ===================  =====================================

The fix is in the bench alone, so the RTL, the netlist and every layout figure are unchanged by it. The survivors
of the mutant draw are the same set as before.

Open
----

- A line that lost samples has no defined score. Defined pixels would need RTL that marks the first word after a
  loss and ends the line there, and a model and bench that allow a short line. Release 1.3 does not change this.
- The lane clock processes raise the first edge after a hold the same way. The lane domain has no gated clock, and
  the mirror cases match the model exactly, so they were left as they are.
- The netlist runs of the new parts come from the release sign-off, not from this run.

Reproduction
------------

The cause above was later reproduced outside the bench, in ``tools/repro/clock_restart``: one flop on a clock and
one behind ``clock_gate``, each counting edges, with release 1.2's clock process and a release from another process.

=====================================  ========  ===============================  ===============================
variant                                raised    Verilator 5.046 (direct, gated)  team's simulator (direct, gated)
=====================================  ========  ===============================  ===============================
release 1.2's clock, enable tied high  7         6, 7                             7, 7
enable from a flop on the clock        8         7, 6                             8, 6
enable from a bench variable           8         7, 7                             8, 7
one more ``@(posedge clk)`` wait       8         8, 8                             8, 8
one more ``@(negedge clk)`` wait       8         7, 8                             8, 8
today's clock (half a period low)      7         7, 7                             7, 7
=====================================  ========  ===============================  ===============================

With the enable tied high or driven from a flop, as in the design, Verilator loses the restart edge on the flop on the
clock and not behind the gate. With the enable from a bench variable it loses it behind the gate too, so the split
depends on how the gate's enable is driven. The old clock kept the interface's clock stop rules: its low phase before
the restart edge was half a period plus the stop. The lost edge is the simulator's scheduling, not a runt pulse.
