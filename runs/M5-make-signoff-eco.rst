M5: make signoff with the release 1.2 ECO
=========================================

``make signoff`` ran on a fresh clone of commit a333110 with an empty ``build/``. It rebuilt release 1.1, signed it
off, built the ECO on that database and signed the ECO off. Step lines from ``build/make_signoff/summary.txt``::

    synthesis            PASS      6 s
    layout               PASS    180 s
    handoff              PASS     29 s
    signoff              PASS   2463 s
    scan-sim             PASS     11 s
    scan-sim-routed      PASS     11 s
    xcheck               PASS      4 s
    check-clocks         PASS     27 s
    check-gray           PASS     26 s
    check-floorplan      PASS      4 s
    check-handoff        PASS     23 s
    equivalence-previous PASS    163 s
    gate-cover           PASS     21 s
    report-gates         PASS     26 s
    SIGNOFF PASS pteropod: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    eco-timing-before    PASS     14 s
    eco-build            PASS     92 s
    eco-signoff          FAIL   2449 s
    eco-timing-after     PASS     26 s
    eco-scan-sim         PASS     19 s
    eco-xcheck           PASS      8 s
    eco-unit             PASS      1 s
    eco-check-clocks     PASS     51 s
    eco-check-gray       PASS     44 s
    eco-check-handoff    PASS     37 s
    SIGNOFF FAIL pteropod_eco (not signed off): 29 passed; failed: record; not applicable: lock, rebuilt, levels, faults
    make signoff: FAIL

Release 1.1's routed DEF has the SHA-256 ``38126460dfd2...`` of M4, and its sign-off passed with its record
compared, 17 of 17 figures. The ECO's sign-off failed only on the record check, with ``runs/signoff.csv has no row
for pteropod_eco: run once with --record, and commit it``. The configuration was new, so no record could exist
before a first run on a full build. Every other check of the ECO and all 10 goals passed, and so did every check of
the project on the ECO database.

Fix: ``signoff run signoff/pteropod_eco.toml --record`` on this database wrote the rows (F8), which the release
commit holds. M6 repeats ``make signoff`` on that commit.

Figures of the ECO's sign-off, which E2 compares with release 1.1's:

===================================  =====================
figure                               M5, ECO
===================================  =====================
cells added / removed                45 / 26 (goals 51 / 26)
cells resized / moved                0 / 0 (goals 0 / 0)
nets rerouted                        164 (goal 300)
setup / hold slack                   +0.872 / +0.048 ns
power, typical corner                51.79 mW (goal 56.0)
IR drop VDD / VSS                    0.128% / 0.089%
coverage, lines / branches           98.92% / 96.66%
mutants, all / control draw          27 of 30 / 15 of 20
===================================  =====================

The mutant survivors are those of release 1.1: 2, 14, 27, 93, 94, 95, 96 and 99. One mutant of the fixed draw fell
in the slip crossing (number 4, the request launch term held at 1 in lane 2), and the ``buffer_depth`` run caught it.
407 of 31,395 compare points of the RTL-to-netlist comparison rest on 20,000 random cycles, against 403 of 31,368
for release 1.1.
