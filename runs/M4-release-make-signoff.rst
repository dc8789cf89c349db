M4: make signoff of release 1.1
===============================

``make signoff`` ran on a fresh clone of commit 48e22be with an empty ``build/`` and passed every step in 3,013 s.
Step lines from ``build/make_signoff/summary.txt``::

    synthesis            PASS      8 s
    layout               PASS    206 s
    handoff              PASS     36 s
    signoff              PASS   2298 s
    scan-sim             PASS     10 s
    scan-sim-routed      PASS     11 s
    xcheck               PASS      4 s
    check-clocks         PASS     27 s
    check-gray           PASS     24 s
    check-floorplan      PASS      2 s
    check-handoff        PASS     18 s
    equivalence-previous PASS    322 s
    gate-cover           PASS     19 s
    report-gates         PASS     27 s
    SIGNOFF PASS pteropod: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    make signoff: PASS

The routed DEF is byte for byte that of C4 on the development machine, and the sign-off's record check compared
its figures with ``runs/signoff.csv`` and passed. All 5 goals passed, ``power_mw`` at 51.716 mW against 56.0.

=====================================  ======================  ======================
figure                                 M2 (release 1.0)        M4 (release 1.1)
=====================================  ======================  ======================
sign-off setup / hold slack            +0.908 / +0.033 ns      +0.872 / +0.048 ns
power, typical corner                  69.75 mW                51.72 mW
IR drop, worst rail                    0.093%                  0.128%
coverage, lines / branches             98.92% / 96.94%         98.92% / 96.66%
mutants, all / control draw            28 of 30 / 16 of 20     27 of 30 / 15 of 20
clk_core insertion, hand-off, slow     1.357 to 1.712 ns       1.365 to 1.743 ns
=====================================  ======================  ======================

Mutant survivors: 2, 14, 27, 93, 94, 95, 96 and 99. Survivors 27 and 95 are new, on merge-log entries 2 and 19,
and touch only an entry at or above the log count (README). The release sign-off on this database is run F7.
