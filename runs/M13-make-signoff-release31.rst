M13: release 3.1, make signoff with the release bars on a clean clone
=====================================================================

``make signoff RELEASE=1`` ran on a clean clone of commit d8e6f21, with ``build/`` and ``HOME`` empty and the
specification's lock beside it. Every step passed in 67 minutes. The layout came out equal to L16's (DEF SHA-256
``92e62bae3bac``, as in the working build), and both sign-offs held the release bars with the records of F23 and F24
compared::

    synthesis                    PASS      8 s
    layout                       PASS    254 s
    handoff                      PASS    320 s
    signoff                      PASS    948 s
    signoff-133                  PASS    851 s
    presetn-slow-core-previous   PASS      1 s
    bridge-unit-previous         PASS      0 s
    scan-end-previous            PASS      3 s
    bench-asserts-previous       PASS      2 s
    equivalence-previous         PASS     26 s
    check-handoff-8.51           PASS    424 s
    check-handoff-7.5            PASS    393 s
    mtbf                         PASS    316 s
    SIGNOFF PASS pteropod_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS pteropod_compact_133: 30 passed; not applicable: frozen, rebuilt, levels, faults
    make signoff: PASS

Every other step of ``build/make_signoff/summary.txt`` passed too: scan shift through all 12 chains of the placed and
routed netlists, the four-state check, the slip crossing's and the timeout flag's unit benches, the clk_core stop
sweep, ``bench-previous``, release 3.1's four checks on ``rtl/`` with their runs on release 3.0's RTL, the floorplan
check on the placed and routed DEFs and its wrong cases, the equivalence with release 2.0 and its wrong cases, the
clock gate coverage, and the clock, Gray bus, hand-off and gate enable checks at both grades. ``record`` passed 17 of
17 figures in each sign-off, so the figures equal F23's and F24's: setup +0.306 and +0.089 ns, hold +0.076 ns, 52.61
and 56.08 mW, wire length 3,275 mm. These two sign-offs are release 3.1's release sign-offs.

``make gap-merge``, the open gap pass fault (T6), is not a step of ``make signoff`` and was not run here.
