F15: release sign-off of release 2.0 at 8.51 ns
================================================

``signoff run signoff/pteropod.toml --release`` ran on the database that M8 built from a clean clone of commit
5516dc1, in its own folder (``build/signoff/pteropod.release``), after M8 had ended, with HOME empty and nothing else
running. The report gives ``release: true``, an empty ``not_run`` list and version 1.6d. The check lines::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        19 of 19 items passed, 33 s
    PASS  equiv        6 of 6 items passed, 122 s
    PASS  crossings    13 of 13 items passed, 133 s
    PASS  slack        42 of 42 items passed, 170 s
    PASS  clocks       34 of 34 items passed, 375 s
    PASS  power        7 of 7 items passed, 460 s
    PASS  ir           2 of 2 items passed, 781 s
    PASS  drc          3 of 3 items passed, 788 s
    PASS  lvs          12 of 12 items passed, 789 s
    PASS  gatesim      24 of 24 items passed, 791 s
    PASS  mutants      2 of 2 items passed, 860 s
    PASS  rtl          7 of 7 items passed, 937 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_pixel_cycles_milli=1000 bench_blob_cycles=8 synth_cells=54676 die_area_um2=3.9333e+06
    core_area_um2=3.8417e+06 cell_area_um2=1.1354e+06 wire_length_um=3.4972e+06 power_mw=53.706 period_ns=8.51
    setup_slack_ns=0.9037 hold_slack_ns=0.059089 timed_endpoints=59844 exceptions=46 excepted_endpoints=660
    max_delays_ns=4
    SIGNOFF PASS pteropod: 30 passed; not applicable: frozen, rebuilt, levels, faults

The other 14 checks (size, placement, structure, antenna, grid, coverage, parasitics, electrical, corners, macros,
constrained, exceptions, sdc, routing) passed as well. The run took 945 s at 14 threads. Frozen, rebuilt, levels and
faults do not apply to a flat block without an ECO.

Every one of the report's 111 figures equals F14's, which signed off the same DEF before the release commit, except
the RTL simulation time (38.4 s against 41.3 s). The worst IR drop is 0.089% (1.07 mV), the worst hold slack +0.059 ns
at the fast corner, the mutants score 90% and the control mutants 75% (15 of 20). As in F14, 403 of 31,395 compare
points of the RTL-to-netlist comparison rest on 20,000 random cycles, the SRAMs are black boxes in DRC and LVS, and
the kit's extra rules and density were not run.
