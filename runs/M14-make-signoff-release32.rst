M14: release 3.2, make signoff with the release bars on a clean clone
=====================================================================

``make signoff RELEASE=1`` ran on a clean clone of commit c791414, with ``build/`` and ``HOME`` empty and the
specification's lock beside it. Every step passed in 87 minutes. The layout came out equal to L23's (DEF SHA-256
``d6d6a96961e2``, as in the working build), and both sign-offs held the release bars with the records of F28 and F29
compared (17 of 17 figures each). CI ran beside it on a clean clone of a later commit (C10), so some steps took
longer than alone::

    synthesis                    PASS     11 s
    layout                       PASS    339 s
    handoff                      PASS    414 s
    signoff                      PASS   1193 s
    signoff-133                  PASS   1185 s
    scan-sim                     PASS     15 s
    scan-sim-routed              PASS     15 s
    xcheck                       PASS      8 s
    slip-unit                    PASS      0 s
    core-stop-sweep              PASS      1 s
    flag-unit                    PASS      1 s
    flag-unit-previous           PASS      0 s
    bench-previous               PASS      3 s
    presetn-slow-core            PASS      2 s
    presetn-slow-core-previous   PASS      1 s
    bridge-unit                  PASS      1 s
    bridge-unit-previous         PASS      0 s
    scan-end                     PASS      4 s
    scan-end-previous            PASS      5 s
    gap-merge                    PASS     33 s
    gap-merge-previous           PASS     13 s
    bench-asserts                PASS      2 s
    bench-asserts-previous       PASS      1 s
    check-floorplan              PASS      4 s
    check-floorplan-routed       PASS      8 s
    equivalence-previous         PASS     53 s
    equivalence-previous-bad     PASS    111 s
    gate-cover                   PASS     38 s
    check-clocks-8.51            PASS     43 s
    check-gray-8.51              PASS     34 s
    check-handoff-8.51           PASS    483 s
    report-gates-8.51            PASS     45 s
    check-clocks-7.5             PASS     39 s
    check-gray-7.5               PASS     38 s
    check-handoff-7.5            PASS    503 s
    report-gates-7.5             PASS     41 s
    check-handoff-bad            PASS    214 s
    check-floorplan-bad          PASS     11 s
    mtbf                         PASS    330 s
    SIGNOFF PASS pteropod_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS pteropod_compact_133: 30 passed; not applicable: frozen, rebuilt, levels, faults
    make signoff: PASS

Not checked here: ``make short-line-stall`` and ``make mutant-cases`` are not steps of release 3.2's
``make signoff``; K7 and C10 ran them.
