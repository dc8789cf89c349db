F16: release sign-off of release 2.0 at 7.5 ns
===============================================

``signoff run signoff/pteropod_133.toml --release`` ran on M8's database (commit 5516dc1) after F15 had ended, in its
own folder (``build/signoff/pteropod_133.release``), with HOME empty and nothing else running. The report gives
``release: true``, an empty ``not_run`` list and version 1.6d. The check lines::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        19 of 19 items passed, 31 s
    PASS  equiv        6 of 6 items passed, 108 s
    PASS  crossings    13 of 13 items passed, 121 s
    PASS  slack        42 of 42 items passed, 180 s
    PASS  clocks       34 of 34 items passed, 392 s
    PASS  power        7 of 7 items passed, 449 s
    PASS  lvs          12 of 12 items passed, 759 s
    PASS  drc          3 of 3 items passed, 778 s
    PASS  gatesim      24 of 24 items passed, 788 s
    PASS  ir           2 of 2 items passed, 805 s
    PASS  mutants      2 of 2 items passed, 866 s
    PASS  rtl          7 of 7 items passed, 976 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_pixel_cycles_milli=1000 bench_blob_cycles=8 synth_cells=54676 die_area_um2=3.9333e+06
    core_area_um2=3.8417e+06 cell_area_um2=1.1354e+06 wire_length_um=3.4972e+06 power_mw=57.305 period_ns=7.5
    setup_slack_ns=0.14255 hold_slack_ns=0.059089 timed_endpoints=59844 exceptions=46 excepted_endpoints=660
    max_delays_ns=4
    SIGNOFF PASS pteropod_133: 30 passed; not applicable: frozen, rebuilt, levels, faults

The other 14 checks passed as well. The run took 983 s at 14 threads.

Every one of the report's 111 figures equals F13's except the RTL simulation time (30.5 s against 29.3 s). The
worst setup path is still an SRAM read at +0.143 ns, the worst IR drop 0.100% (1.20 mV), power 57.31 mW against
63.5 mW, and the mutants score 90% with the control mutants at 70% (14 of 20, the bar). The six control survivors
are those of F13, among them mutant 91 (``u_apb.start`` stuck at 1), which the bench catches at 8.51 ns only.
