T3: release 2.1's benches on the folded sources
===============================================

Commit 6da2daa folds release 2.1 into the sources. ``rtl/register_file.sv`` sets ``ERROR.line_timeout`` only when
the timeout comes with a nonzero active enable and reads ID 0x50504302, and ``tb/`` and the bench runs of
``design.json`` and ``design_133.json`` are release 2.1's. The benches therefore run on ``rtl/`` itself, with no
copy made by ``eco/tests.patch``. We ran sign-off's function checks on these sources at both grades, one grade
after the other at 4 cores::

    signoff run signoff/pteropod.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/t3_851
    signoff run signoff/pteropod_133.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/t3_75

Both end in ``SIGNOFF PARTIAL`` with design, bench, coverage and mutants passed. Lock is not applicable, since the
checkout has no lock copy beside it. The runs took 9 min 24 s and 8 min 59 s.

Results
-------

The folded sources give exactly the figures of release 2.1's patched copy (T2). The mutant draw is the same, with
the same verdict for every mutant at both grades, and control mutant 91 (``u_apb.start`` stuck at 1) is caught.

=============================  =====================  =====================  =====================
figure                         T2, both grades        T3, 8.51 ns            T3, 7.5 ns
=============================  =====================  =====================  =====================
bench runs                     12 of 12 pass          12 of 12 pass          12 of 12 pass
bench check items              19 of 19               19 of 19               19 of 19
lines                          98.92%                 98.92% (1653 of 1671)  98.92% (1653 of 1671)
branches                       97.10%                 97.10% (669 of 689)    97.10% (669 of 689)
mutants                        27 of 30               27 of 30               27 of 30
control mutants                15 of 20               15 of 20               15 of 20
mutant 91                      caught                 caught                 caught
sum of the bench's run times   36.8 s and 31.7 s      39.1 s                 30.8 s
=============================  =====================  =====================  =====================

The targets (every run passing, 90% of lines and branches, at least 27 of 30 and 15 of 20 mutants) are met at
both grades. The survivors are those of T2:

==========  ========  ============================================================================================
mutant      draw      change
==========  ========  ============================================================================================
2           all       ``u_regs.record_count[27]`` stuck at 0 (register_file.sv:389)
14          all       clock of ``g_word[13].g_byte[0]``'s gate inverted (clock_gate.sv:9)
27          all       ``u_labeler.g_log[2].second`` never reset (labeler.sv:633)
93          control   ``!sample_first`` inverted in ``to_current && !sample_first`` (channel_lockstep.sv:96)
94          control   ``emit_state == EMIT_IDLE`` stuck at 1 in the flush step (labeler.sv:1095)
95          control   ``log_write`` stuck at 1 for ``g_log[19].write`` (labeler.sv:624)
96          control   ``~write`` stuck at 1 in ``en & ~write`` of ``u_resampler1.u_coef`` (sram_1p_64x64.sv:16)
99          control   ``!head_entry[INBOX_W-1]`` stuck at 1 in the labeler's ``in_valid`` (labeler.sv:1037)
==========  ========  ============================================================================================

The longest run is ``lane_errors`` at 8.51 ns (6.3 s) and ``cases`` with ``labeler_shapes`` at 7.5 ns (4.2 s).
The runs simulate 3.65 ms at 8.51 ns and 3.58 ms at 7.5 ns, with more core cycles at 7.5 ns, so the longer sum at
8.51 ns most likely comes from the load on the machine, with coverage building beside the bench.

Own checks
----------

We ran the project's function-side targets on the same commit:

- ``make synth SYNTH_THREADS=4`` gave 54,658 cells, and ``make xcheck`` passed on the RTL and the netlist::

      xcheck: 29026 core and 12350 APB edges checked
      xcheck: 3072 pixels and 3 records before the second reset, 4849 and 15 after it
      xcheck: no control output was unknown after reset

- ``make xcheck-bad SYNTH_THREADS=4`` failed on ``tests/cases/xcheck_bad`` as it must, with ``FAIL rec_valid: x at
  21436.690 ns`` in the netlist run.
- ``make slip-unit`` passed (2005 slips, every check from a to e and the stream with no error).
- ``make core-stop-sweep`` passed with a loss-free interval of 24.50 ns at 8.51 ns and 27.50 ns at 7.5 ns after
  the allowance, against the 20 ns claim, and ``make core-stop-sweep-bad`` gave ``both wrong cases fail``.
- ``python3 -m unittest`` ran 82 tests, all passing, among them the model's timeout flag with and without an
  active enable.

Not checked
-----------

- gatesim, the rest of the function group, was not run. It needs the final netlist of a layout of the folded
  sources.
- The bench's sum of 39.1 s at 8.51 ns is close to the 40 s that sign-off allows for all runs together. T2 saw
  40.6 s once on a loaded machine.
- ``make xcheck`` synthesizes again when ``SYNTH_THREADS`` differs from the last synthesis, because the thread
  count is part of the synthesis stamp. The netlists of 4 and 8 threads were identical here.
