M6: make signoff of release 1.2
===============================

``make signoff`` ran on a fresh clone of commit 1410088 with an empty ``build/`` and passed every step in 5,624 s
(94 minutes). Step lines from ``build/make_signoff/summary.txt``::

    synthesis            PASS      8 s
    layout               PASS    202 s
    handoff              PASS     35 s
    signoff              PASS   2443 s
    scan-sim             PASS     12 s
    scan-sim-routed      PASS     14 s
    xcheck               PASS      4 s
    check-clocks         PASS     30 s
    check-gray           PASS     28 s
    check-floorplan      PASS      3 s
    check-handoff        PASS     22 s
    equivalence-previous PASS    185 s
    gate-cover           PASS     21 s
    report-gates         PASS     25 s
    SIGNOFF PASS pteropod: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    eco-timing-before    PASS     17 s
    eco-build            PASS    115 s
    eco-signoff          PASS   2343 s
    eco-timing-after     PASS     19 s
    eco-scan-sim         PASS     15 s
    eco-xcheck           PASS      5 s
    eco-unit             PASS      1 s
    eco-check-clocks     PASS     27 s
    eco-check-gray       PASS     25 s
    eco-check-handoff    PASS     25 s
    SIGNOFF PASS pteropod_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
    make signoff: PASS

Release 1.1's routed DEF has the SHA-256 ``38126460dfd2...`` of M4, and the ECO's ``fd14ba11d676...`` of M5 and
the development trial. Both sign-offs compared their figures with ``runs/signoff.csv`` and passed, 17 of 17 each.
Every figure of the ECO's report equals M5's, so the figures of E2 and M5 stand for this build. The ECO's
sign-off passed all 10 goals: the locked limits' outline, power and throughput goals and the five ECO targets
(45 cells added, 26 removed, 0 resized, 0 moved, 164 nets rerouted).
