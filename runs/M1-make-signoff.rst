M1: make signoff from a clean clone
===================================

``make signoff`` rebuilds the block from a clean checkout and signs it off: synthesis, the layout to GDS and the
hand-off views, then the whole sign-off in its own folder (``build/signoff/pteropod.make``) and the project's own
checks on the same database. This first run was made on a fresh clone of commit bd7d28f with an empty ``build/``,
with the outline goal in the limits and the kit's extra DRC rules on. Synthesis and the router ran on 8 threads.

Step lines from ``build/make_signoff/summary.txt``::

    synthesis          PASS     11 s
    layout             PASS    152 s
    handoff            PASS     23 s
    signoff            PASS   2785 s
    scan-sim           PASS     62 s
    scan-sim-routed    PASS     62 s
    xcheck             PASS      7 s
    check-clocks       PASS     22 s
    check-gray         PASS     23 s
    check-floorplan    PASS      3 s
    SIGNOFF PASS pteropod: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    make signoff: PASS

The whole run took 52 minutes. DRC with the extra rules took 2,780 s of the sign-off's 2,785 s, so the rest of the
sign-off finished within the first 15 minutes. The lock is not applicable in a clone, since it compares with the
specification's folder beside the checkout. The synthesized netlist and the routed DEF came out byte for byte the
same as those of the earlier build on this machine, so the layout is that of R3.

Sign-off lines::

    PASS  goals        4 of 4 items passed, 0 s
    PASS  drc          3 of 3 items passed, 2780 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... die_area_um2=3.9333e+06 ... power_mw=69.746 period_ns=8.51 setup_slack_ns=0.90838
             hold_slack_ns=0.033114 ...

==================================  ==============================  ==============================
figure                              F5 (R3, extra rules off)        M1 (R3 rebuilt, extra rules)
==================================  ==============================  ==============================
checks passed                       29                              29
goals                               2 of 2                          4 of 4, die area 3,933,339 um2
setup / hold slack                  +0.908 / +0.033 ns              +0.908 / +0.033 ns
IR drop VDD / VSS                   0.093% / 0.089%                 0.0925% / 0.08875%
power                               69.75 mW                        69.75 mW
DRC                                 main rules                      main and extra rules, 0 markers
sign-off time                       878 s                           2,785 s
==================================  ==============================  ==============================

The hand-off check was added to ``make signoff`` after this run (commit bb96412), so M1 did not run it.
