M8: make signoff of release 2.0
===============================

We ran ``make signoff`` on a clean clone of commit 5516dc1, with ``build/`` and ``HOME`` empty and the
specification's lock beside it. It built the layout once and signed it off at both grades, one sign-off after the
other, then ran every check of the project on the same database. The whole run took 80 minutes (79 min 38 s). The routed DEF
equals that of the development runs F13 and F14 (SHA-256 ab0e8dc7c0be), so the layout rebuilds from the commit.

Summary from ``build/make_signoff/summary.txt``::

    synthesis            PASS      9 s
    layout               PASS    227 s
    handoff              PASS     49 s
    signoff              PASS   2226 s
    signoff-133          PASS   2010 s
    scan-sim             PASS      9 s
    scan-sim-routed      PASS      8 s
    xcheck               PASS      4 s
    slip-unit            PASS      0 s
    check-floorplan      PASS      3 s
    equivalence-previous PASS      8 s
    gate-cover           PASS     20 s
    check-clocks-8.51    PASS     28 s
    check-gray-8.51      PASS     27 s
    check-handoff-8.51   PASS     18 s
    report-gates-8.51    PASS     29 s
    check-clocks-7.5     PASS     30 s
    check-gray-7.5       PASS     27 s
    check-handoff-7.5    PASS     18 s
    report-gates-7.5     PASS     28 s
    SIGNOFF PASS pteropod: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS pteropod_133: 30 passed; not applicable: frozen, rebuilt, levels, faults
    eco                  no patch in eco/
    make signoff: PASS

===========================  ==================  ==================
figure                       8.51 ns             7.5 ns
===========================  ==================  ==================
setup slack (sign-off)       +0.904 ns           +0.143 ns
hold slack                   +0.059 ns           +0.059 ns
power on the workload        53.71 mW            57.31 mW
goals                        5 of 5              5 of 5
record                       compared with F14   compared with F13
===========================  ==================  ==================

The release sign-offs (``signoff run --release``) on this database were not run in this session.
