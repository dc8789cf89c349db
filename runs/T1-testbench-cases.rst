T1: cases for two mutant survivors
==================================

Two survivors of the fixed mutant draw acted in states that the cases never reached. Two tests were added to the
testbench, and the sign-off's bench, coverage and mutant checks ran on them (commit 1aa420b, each in a folder of its
own).

Case ``timeout_emission`` holds ``rec_ready`` low from line 6, so that the closures of lines 6 and 7 queue, and then
stops the line syncs before line 8 until ERROR shows ``line_timeout``. The timeout closes every open particle while
an emission is in progress. The case checks that every record matches the model exactly once with its sequence
number, that the groups leave in line-end order, and that line 8, drawn right under line 7's pixels, labels from
background. The case generator checks that a carry-over through the stored labels would change the records.

Test ``buffer_depth`` holds clk_core still while a lane writes into its elastic buffer: 8 samples leave ERROR clear,
and a ninth sets ``slip`` on that lane alone, for each lane in turn. The pixels and records are compared with the
model less exactly the samples that the buffer loses, so a buffer of 7 or 9 entries fails on the scores. The
interface now states the depth.

=========================  ====================================  ====================================
check                      F5                                    T1
=========================  ====================================  ====================================
bench items                18 of 18                              19 of 19
line and branch coverage   98.9% and 96.9%                       98.92% and 96.94%
mutants, all draw          27 of 30                              28 of 30 (survivor 15 caught)
mutants, control draw      16 of 20                              16 of 20 (survivor 94 survives)
=========================  ====================================  ====================================

Survivor 15 (bit 0 of lane 2's synchronized read pointer inverted) moves the full threshold by one entry, and
``buffer_depth`` catches it. Survivor 94 (the emitter's idle term in the flush step stuck at 1) survives. A probe
bound into the labeler for one run, and not kept, saw the timeout meet a busy emitter in about 327 cycles of the
flush window, but the rest of the flush condition never held while the emitter was busy, in this case or in a stall
across four timeouts. A label being emitted keeps its line code until it is freed, and the emitter's age count only
grows while it is busy, so the idle term looks unable to change ``flush_step``. This is an argument from the RTL,
not a proof, and the survivor stays listed.

The bench checks were seen to fail on the mutants and on bad inputs that were not kept. They have no wrong case in
``tests/cases`` of their own. The slip flag crosses as a toggle, so with clk_core stopped an even number of lost
samples left it clear (10 samples in, 2 lost, ERROR 0). The interface now states this limit.
