M9: make signoff of release 2.0 with the stop sweep and the MTBF check
=======================================================================

We ran ``make signoff`` on a clean clone of commit 4fa0f34, which is release 2.0 (commit 5516dc1) with the clk_core
stop sweep, the synchronizer MTBF check and records added, with ``build/`` and ``HOME`` empty and the
specification's lock beside it. It built the layout once, signed it off at both grades one after the other, and ran
every check of the project on the same database, the two new ones included. The whole run took 96 minutes
(5,749 s). The routed DEF equals that of M8, F13 and F14 (SHA-256 ab0e8dc7c0be).

Summary from ``build/make_signoff/summary.txt``::

    synthesis            PASS      8 s
    layout               PASS    181 s
    handoff              PASS     60 s
    signoff              PASS   2331 s
    signoff-133          PASS   2560 s
    scan-sim             PASS     13 s
    scan-sim-routed      PASS     10 s
    xcheck               PASS      4 s
    slip-unit            PASS      0 s
    core-stop-sweep      PASS      1 s
    check-floorplan      PASS      2 s
    equivalence-previous PASS      8 s
    gate-cover           PASS     21 s
    check-clocks-8.51    PASS     28 s
    check-gray-8.51      PASS     29 s
    check-handoff-8.51   PASS     21 s
    report-gates-8.51    PASS     31 s
    check-clocks-7.5     PASS     36 s
    check-gray-7.5       PASS     31 s
    check-handoff-7.5    PASS     18 s
    report-gates-7.5     PASS     32 s
    mtbf                 PASS    324 s
    SIGNOFF PASS pteropod: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS pteropod_133: 30 passed; not applicable: frozen, rebuilt, levels, faults
    make signoff: PASS

Both sign-offs gave the figures of F15 and F16. The stop sweep gave B2's figures (43.01 and 45.00 ns at the worst
phase) and the MTBF check K1's (2.36e15 years at 8.51 ns and 1.43e11 years at 7.5 ns, slow corner), from an empty
cache with 408 simulations. The sign-offs took 39 and 43 minutes against M8's 37 and 34, and nothing else ran
beside them. No ECO ran, since ``eco/`` holds no patch.
