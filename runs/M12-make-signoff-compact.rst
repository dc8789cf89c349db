M12: release 3.0, make signoff with the release bars on a clean clone
=====================================================================

``make signoff RELEASE=1`` ran on a clean clone of commit 35ff1d8, with ``build/`` and ``HOME`` empty and the
specification's lock beside it. Every step passed in 59 minutes. The layout came out equal to L13's (DEF SHA-256
``bcf9378582a2``, as in the working build), and both sign-offs held the release bars with the records of F19 and F20
compared::

    synthesis                    PASS      9 s
    layout                       PASS    160 s
    handoff                      PASS    319 s
    signoff                      PASS    831 s
    signoff-133                  PASS    854 s
    equivalence-previous         PASS     17 s
    check-handoff-8.51           PASS    330 s
    check-handoff-7.5            PASS    343 s
    check-handoff-bad            PASS    135 s
    mtbf                         PASS    276 s
    SIGNOFF PASS pteropod_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS pteropod_compact_133: 30 passed; not applicable: frozen, rebuilt, levels, faults
    make signoff: PASS

Every other step of ``build/make_signoff/summary.txt`` passed too: scan shift through all 12 chains of the placed and
routed netlists, the four-state check, the slip crossing's and the timeout flag's unit benches, the clk_core stop
sweep, ``bench-previous``, the floorplan check on the placed and routed DEFs and its wrong cases, the equivalence
with release 2.0's wrong cases, the clock gate coverage, and the clock, Gray bus and gate enable checks at both
grades. ``record`` passed 17 of 17 figures in each sign-off. The figures equal F19's and F20's: setup +1.082 and
+0.102 ns, hold +0.042 ns, 53.17 and 56.73 mW, wire length 3,293 mm. These two sign-offs are release 3.0's release
sign-offs.

The two whole sign-offs took 14 minutes each here on an otherwise idle machine, against 28 and 29 minutes for F19 and
F20, which ran beside the own checks and the floorplan work.
