M2: make signoff of release 1.0
===============================

The release run is ``make signoff`` on a fresh clone of commit a327f38 with an empty ``build/``. It rebuilds
synthesis, the R4 layout, the GDS and the hand-off views, signs the block off whole and runs every check of the
project on that database, the hand-off check included. Step lines from ``build/make_signoff/summary.txt``::

    synthesis          PASS      9 s
    layout             PASS    164 s
    handoff            PASS     35 s
    signoff            PASS   2969 s
    scan-sim           PASS     66 s
    scan-sim-routed    PASS     59 s
    xcheck             PASS      5 s
    check-clocks       PASS     38 s
    check-gray         PASS     31 s
    check-floorplan    PASS      2 s
    check-handoff      PASS     22 s
    SIGNOFF PASS pteropod: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    make signoff: PASS

The whole run took 3,401 s (57 minutes), most of it in DRC with the extra rules (2,962 s). The routed DEF is byte
for byte that of R4 on the build machine. The sign-off wrote the same 17 figures as F5 and M1, so
``runs/signoff.csv`` did not change, and its record check compared them and passed.

=====================================  ======================  ======================
figure                                 M1 (commit bd7d28f)     M2 (commit a327f38)
=====================================  ======================  ======================
sign-off setup / hold slack            +0.908 / +0.033 ns      +0.908 / +0.033 ns
power, typical corner                  69.75 mW                69.75 mW
IR drop VDD / VSS                      0.0925% / 0.08875%      0.0925% / 0.08875%
coverage, lines / branches             98.92% / 96.94%         98.92% / 96.94%
mutants, all / control draw            27 of 30 / 16 of 20     28 of 30 / 16 of 20
bench items                            18                      19
clk_core insertion / skew              1.623 / 0.346 ns (a)    1.687 / 0.358 ns (b)
worst Gray bus, delay / skew           0.480 / 0.073 ns (a)    0.490 / 0.077 ns (b)
hand-off check                         not in make signoff     33 items pass
=====================================  ======================  ======================

(a) nominal RC at both corners. (b) max RC at the slow corner, as sign-off times it.

The bench's ``lane_errors`` run in this sign-off gave the same lines as B1, and ``buffer_depth`` the same slips as
T1::

    BENCH SKEW pixels: 6144 of 6144 compared with the model, 6144 matched in column and score
    BENCH SKEW LINE_COUNT 12, ERROR at the end of the case 0000, slip 000
    BENCH DEPTH lane 2 line 5: 8 words written with clk_core held, ERROR 0000

Mutant survivors: 2, 13, 93, 94, 96 and 99, each with its reason in the README.
