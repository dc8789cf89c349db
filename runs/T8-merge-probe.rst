T8: the labeler's line ends and moves under merge load
======================================================

We measured how long the labeler of release 3.2 stops at a line end, how full its inbox gets and how long the moves
of a line take, on the cases that carry the most joins. The figures back the plan's Labeler and Minimum line gap
sections. They were taken with a copy of ``rtl/labeler.sv`` (commit c2ea974) to which counters were added before
``endmodule``; the copy is not part of the tree. Each run is the bench's case test at one grade with ``+tight``::

    always @(posedge clk) if (checking) begin
      if (inbox_count > max_inbox) max_inbox = inbox_count;
      if (!moves_done) moves_busy++; else moves_busy = 0;          // longest run of cycles with moves left
      if (head_present && !take) stop++; else stop = 0;           // longest wait of a pixel at the inbox head
      ...
    end

==========================  =====  ==============  ============  ===================  ============  ==========
case                        grade  pixel waited    inbox held    labeler_ready low    moves left    bench
==========================  =====  ==============  ============  ===================  ============  ==========
merge_every_line            8.51   5 cycles        5             never                135 cycles    PASS
merge_every_line            7.5    5               5             never                126           PASS
merge_dense_0875            8.51   6               6             never                130           PASS
merge_dense_0875            7.5    6               6             never                140           PASS
merge_short_after           8.51   8               8             never                98            PASS
merge_short_after           7.5    5               5             never                98            PASS
gap_merge_463               8.51   5               5             never                92            PASS
gap_merge_511               7.5    5               4             never                92            PASS
merge_overflow              8.51   0               0             never                98            PASS
workload                    8.51   0               0             never                0             PASS
==========================  =====  ==============  ============  ===================  ============  ==========

``merge_every_line`` and ``merge_dense_0875`` log 32 pairs in every line at delay 511 with one sample of blanking,
the second at pitch 0.875 with about 220 runs a line. In no run did a line end wait for the moves of the line
before, and the inbox stayed at 8 pixels or fewer, below the 12 at which the lockstep stops. The 8 came from the
two line ends of ``merge_short_after``'s short lines at 8.51 ns.

Short lines
-----------

A second set of runs put an empty short line after every full line (513 samples, one sample of blanking, delay 511,
the drawing of ``short_after_full`` without its pairs), for short lines of 1 to 60 samples, as scratch cases. The
shortest line that passed was 18 samples at 8.51 ns and 8 at 7.5 ns. The limit is not monotonic: at 8.51 ns 15
samples passed and 16 and 17 failed, and at 7.5 ns one sample passed and 2 to 7 failed, which we have not explained.
Below the limit the two line ends' stops add up, the inbox reaches 12 and the delay lines overrun. On the labeler of
commit 6d31a4a the same drawing with 32 pairs before each short line needed 78 and 67 samples, because a line end
without joins still waited for the update pipeline while the previous line's moves ran. Commit c2ea974 lets such a
line end wait only for its own run records, and ``merge_short_after`` (empty short lines of 20 to 22 samples after
32 pairs) then passes at both grades.

Not checked
-----------

- The counters ran on the cases listed, seed 1, not on every bench run.
- The short-line limit was measured on one drawing and one seed, and ``make short-line-stall`` keeps failing on
  ``short_after_full`` (lines of 1 to 3 samples) as a listed miss.
- A short line with joins of its own after a line with 32 joins, which the plan says waits for the moves, and a
  timeout while moves are left were not run.
