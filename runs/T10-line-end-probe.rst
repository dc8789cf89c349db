T10: line ends, moves and the line-period rule on release 3.3's labeler
=======================================================================

Release 3.3's labeler takes a line end in one cycle and moves a line's joins from a queue while later lines run, so
no line end or timeout waits for moves (``doc/plan.rst``, Labeler). We measured how long the moves take, how full
the move queue and the inbox get and how long a pixel waits at the inbox head, and we ran sequences of short lines
to find what the interface's line-period rule must exclude. The RTL is commit 74775a7. The counters sat in a module
bound to ``labeler`` outside the tree and printed at the end of each run::

    if (head_present && !head_entry[INBOX_W-1] && !take) held++; else held = 0;     // pixel wait at the head
    if (swap && queue_open != 0 && start < 0) begin start = cycle; entries = queue_open; end
    if (start >= 0 && moves_done && !swap) worst = max(worst, cycle - start);     // close to last move done

Moves and queue
---------------

Each run is the bench's case test with latency checked, seed 1. Every run passed.

==========================  =====  ============  =========  ==========  ===========
case                        grade  moves, close  queue      inbox       pixel wait
                                   to done       peak       peak        (cycles)
==========================  =====  ============  =========  ==========  ===========
joins_after_joins_81        8.51   115 (32)      32         1           1
joins_after_joins           8.51   106 (32)      32         1           1
merge_every_line            8.51   87 (32)       32         1           1
merge_dense_0875            8.51   190 (32)      53         2           2
merge_dense_0875            7.5    156 (32)      41         1           1
short_rows                  8.51   75 (32)       32         6           5
line_rule_edge              8.51   76 (32)       32         9           5
line_rule_edge              7.5    76 (32)       32         9           5
short_after_full            8.51   72 (32)       32         3           3
timeout_moves               8.51   70 (32)       32         1           1
timeout_cut_line            8.51   0             0          6           7
gap_merge_511               8.51   67 (30)       30         1           1
==========================  =====  ============  =========  ==========  ===========

The figure in parentheses is the number of moves. In the line-end cases a line's 32 moves ended at most 115 cycles
after its close, which is well inside the next line. ``merge_dense_0875`` at 8.51 ns is the slowest, because a run
record ends every other cycle and the emitter is busy, and there the queue reached 53 of the 57 at which new pixels
wait. The inbox never reached the 12 at which the lockstep stops. The 7-cycle wait of ``timeout_cut_line`` is the
first pixel after a timeout, which waits for both line steps.

Short lines
-----------

Scratch cases from ``scripts/line_end_probe.py`` put rows of short lines between lines of 513 samples (some with the
32-pair drawing of ``short_after_full``) or repeat fixed line periods, at delay 511:

===============  ===========================================  =====  ========  ========  =====================
case             lines                                        pitch  8.51 ns   7.5 ns    rule
===============  ===========================================  =====  ========  ========  =====================
rows3, rows8     rows of three lines of 3 or 8 samples        1.0    PASS      PASS      inside
long3x4          rows of four lines of 3 samples              1.0    PASS      PASS      outside
long3x5          rows of five lines of 3 samples              1.0    FAIL      PASS      outside
long3            rows of twelve lines of 3 samples            1.0    FAIL      FAIL      outside
long16           rows of twelve lines of 16 samples           1.0    FAIL      PASS      outside
long1            rows of twenty lines of 1 sample             1.0    FAIL      FAIL      outside
r64p1            lines of 64 samples                          1.0    PASS      PASS      inside
r24x3_184p1      24, 24, 24 and 184 samples repeated          1.0    PASS      PASS      inside
r24x3_184        24, 24, 24 and 184 samples repeated          0.875  FAIL      PASS      outside
r112, r128       lines of 112 or 128 samples                  0.875  PASS      PASS      inside (r128)
p0875_r111       rows of three lines of 1 sample              0.875  PASS      PASS      outside
p0875_r333       rows of three lines of 3 samples             0.875  FAIL      PASS      outside
===============  ===========================================  =====  ========  ========  =====================

Every failure is a pixel that left after its bound or was missing at it, by 4 to 20 ns, and no run set
``delay_overrun``::

    BENCH ERROR 45146.6 ns [r24x3_184] pixel 1895 (line 9 column 21) missing at its deadline 45133.3
    BENCH ERROR 90070.8 ns [p0875_r333] pixel 3091 (line 15 column 1) left at 90066.6, deadline 90063.3

At pitch 1.0 every sequence that averages 64 samples or more over four lines passed, and the failures are long rows
of very short lines. At pitch 0.875 a line makes up to 1.143 pixels a sample, and ``r24x3_184``, which averages 64,
failed at 8.51 ns while lines of 112 samples passed. The interface's rule therefore asks for an average line period
of at least 64 samples over any four consecutive lines, and for every line period to be at least 128 samples with a
pitch below 1.0. The cases ``line_rule_edge``, ``line_rule_edge_0`` and ``line_rule_0875`` run the edge of that rule
in the bench.

Not checked
-----------

- The counters ran on the listed cases with seed 1, not on every bench run.
- The move queue's peak of 53 is measured on one case, not derived, and the 112-sample limit at pitch 0.875 comes
  from a rate estimate and two runs.
- ``p0875_r111`` passed although the rule excludes it, and ``long3x4`` too. The rule was not searched for its
  tightest form.
