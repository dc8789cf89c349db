T5: records held at the end of a scan
=====================================

Release 3.0 (commit 35ff1d8) can keep closed particles in the blob table for good. Each label holds its line code
modulo 7, and a closed group whose code became six lines old was passed over by the emitter at the next line step.
Its remaining labels kept a code equal to the new line's, so they looked open. They closed again only two line steps
later, or in the flush steps after a line timeout. With ``LINE_TIMEOUT`` at 0 and no further line they stayed in the
table, and ``records_pending`` did not count them because the emitter had already moved past their code. The receiver
could cause this by holding ``rec_ready`` low for five line ends, and so could the sizer alone, when closures came
faster than its 8 cycles per record.

Fix
---

The emitter's line step no longer passes a group over. When a line step finds the emitted code six lines old, the
label table moves every label that still holds that code to the next code in the same cycle (``emit_join``), and the
emitter goes on with the joined group. The table reuses the emitter's comparators to select the labels, with the
allocation search held off for that cycle. Every clock gate of the table opens, and an emitter free waits one cycle,
so that the join is the table's only write. A closed label therefore never takes an open line's code, and
``records_pending`` is high until the last closed label has left.

The joined group leaves in label order, so records of two line ends can mix. Records of line ends ``a < b`` keep their
order unless a record of ``a`` is still in the blob table at line end ``b + 4``. The model states this as
``joined_through``, and the plan and interface say the same.

Runs
----

We added two cases from ``model/make_cases.py``. ``scan_end_stall`` is the fault's input. It has three 514-sample
warm-up lines, then 513-sample lines after a ``LINE_LENGTH`` write, nine single pixels on each of lines 4 to 14 (even
lines only) and ``LINE_TIMEOUT`` 0. ``rec_ready`` is low from the start until line 16 has ended. ``sizer_backlog`` puts 238 single
pixels on each of lines 4, 6 and 8 and runs at 9.99 ns with ``rec_ready`` high. The bench test ``scan_end`` then waits
for every record, checks line-end order with the line ends up to ``joined_through`` taken as one, and reads
``STATUS.records_pending``, which must be 1 exactly while records are missing.

``make scan-end-previous`` runs the test on release 3.0's RTL. Both runs fail, on the new checks only::

    BENCH ERROR 202923.6 ns [scan_end_stall] only 45 of 54 records arrived
    BENCH ERROR 203495.1 ns [scan_end_stall] 243 pairs of records out of line-end order, first record 9 (line end 7) after record 36 (line end 13)
    BENCH ERROR 203655.1 ns [scan_end_stall] STATUS 00000007 with 45 of 54 records out after the scan
    BENCH ERROR 191386.7 ns [sizer_backlog] only 679 of 714 records arrived
    BENCH ERROR 192155.1 ns [sizer_backlog] STATUS 00000007 with 679 of 714 records out after the scan
    the scan_end test fails on release 35ff1d8's RTL on the emitter's checks alone

``make scan-end`` on the repaired RTL passes::

    BENCH SCAN END scan_end_stall: 54 of 54 records after the scan, line ends up to 12 joined, STATUS 07
    BENCH SCAN END sizer_backlog: 714 of 714 records after the scan, line ends up to 0 joined, STATUS 07
    scan-end: every record leaves after the scan on rtl/

With ``joined_through`` set to 0 in a copy of ``scan_end_stall``, the repaired RTL fails with ``7 pairs of records out
of line-end order, first record 8 (line end 5) after record 9 (line end 7)``. The joined group does leave in label
order, and the order check catches it. Pointed at the repaired commit, ``make scan-end-previous`` refuses with ``the
stall run did not fail``.

======================================  ========================  ========================
figure                                  release 3.0 (35ff1d8)     repaired
======================================  ========================  ========================
``scan_end_stall`` records              45 of 54                  54 of 54
``scan_end_stall`` STATUS at the end    0x07, 9 records held      0x07, none held
``sizer_backlog`` records               679 of 714                714 of 714
``scan_end`` run time, both cases       4.9 s                     6.0 s
sign-off bench at 8.51 ns               19 of 19, runs 55 s       19 of 19, runs 48 s
synthesis cells (labeler)               54,658 (19,569)           55,012 (19,999)
synthesis area estimate                 1,848,124.2               1,854,497.1 (+0.34%)
registers and clock gates               9,595 and 300             9,595 and 300
estimated slack at 7.5 ns               +0.06 ns                  +0.11 ns
======================================  ========================  ========================

The release 3.0 bench figure comes from the commit before this change (1f01116), whose RTL is release 3.0's, run
right after the repaired one on the same machine. The sum depends on the load of the machine, and both reports note
that more than 40 s slows gatesim and mutants. ``bench_blob_cycles`` is 8 in both. The sign-off command was::

    signoff run signoff/pteropod_compact.toml --only bench --out build/signoff/bench_emitter

Other checks on the repaired sources passed: ``python3 -m unittest`` (111 tests), ``make lint`` and the RTL run of
the four-state reset check (``no control output was unknown after reset``). Every case that existed before
regenerates byte for byte.

Fails
-----

``make equivalence-previous`` fails on the repaired netlist. The proof against release 2.0 (5516dc1) still ends
``NOT-EQUIVALENT (exit 1)`` as it must, but the register sweep finds far more than the three registers of
``tests/cases/equiv_previous_points``::

    points: FAIL 496 points are not decided
    points: FAIL the report lists 64 of 1612 differing points

The join changes the next state of every code register of the label table, of ``alloc_label`` and of the emitter, so
the sweep against release 2.0 no longer isolates release 2.1's change. The check needs a new reference or a new
points list, which this change does not make.

Not checked
-----------

- The second form needs clk_core slower than about 8.9 ns. With the sizer at 8 cycles per record, a group can wait
  five line ends only if more than six lines' worth of records are held, and at 8.51 ns with nominal lanes that
  exceeds the 511 labels. ``sizer_backlog`` therefore runs at 9.99 ns, inside the interface's rule that clk_core may
  be slower. Its margins are narrow: 35 records still wait when the join happens, and 256 pixels per line instead of
  238 ran out of labels in a trial.
- ``long_stall`` keeps any order across line ends, because its receiver stall ends while lines still come, and the
  model cannot tell which groups the labeler joins then.
- The new runs are not in the sign-off bench list (``design.json``), and neither target is in ``make ci``.
- No netlist simulation, layout or sign-off of the repaired RTL was run. Area and slack above are synthesis
  estimates.
- The flush steps after a line timeout are no longer needed for records to leave, since no code aliases the current
  line any more. They were left in place because the gap pass is outside this change.
