M3: make signoff of the first 1.1 candidate
===========================================

``make signoff`` ran on a fresh clone of commit 662a5f2 with an empty ``build/``. The sign-off itself passed, with
the power goal and the renewed record, but the floorplan check failed, so the run failed. Step lines from
``build/make_signoff/summary.txt``::

    synthesis            PASS      7 s
    layout               PASS    170 s
    handoff              PASS     35 s
    signoff              PASS   2440 s
    scan-sim             PASS     11 s
    scan-sim-routed      PASS     12 s
    xcheck               PASS      4 s
    check-clocks         PASS     28 s
    check-gray           PASS     28 s
    check-floorplan      FAIL      3 s
    check-handoff        PASS     19 s
    equivalence-previous PASS    348 s
    gate-cover           PASS     20 s
    report-gates         PASS     27 s
    SIGNOFF PASS pteropod: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    make signoff: FAIL

The failing item::

    FAIL orientation: coef2 pins face north, but 42% of the resampler cells beside it lie north

The sign-off figures equal those of C3 (power 51.91 mW, setup +0.762 ns, hold +0.061 ns), so the build is the same
on the clean clone. The floorplan check had not been run on the gated layout before M3. C4 records the cause and the
fix, and M4 is the run of the fixed commit.
