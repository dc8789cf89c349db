F11: release sign-off of release 1.3
====================================

``signoff run signoff/pteropod.toml --release`` ran on the database that M7 built from a clean clone of commit a08fdb2,
in its own folder (``build/signoff/pteropod.release``), after M7 had ended. The report gives ``release: true`` and an
empty ``not_run`` list. The check lines::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        19 of 19 items passed, 38 s
    PASS  crossings    13 of 13 items passed, 134 s
    PASS  equiv        6 of 6 items passed, 137 s
    PASS  slack        42 of 42 items passed, 182 s
    PASS  coverage     3 of 3 items passed, 260 s
    PASS  clocks       34 of 34 items passed, 389 s
    PASS  power        7 of 7 items passed, 463 s
    PASS  gatesim      24 of 24 items passed, 731 s
    PASS  ir           2 of 2 items passed, 742 s
    PASS  lvs          12 of 12 items passed, 758 s
    PASS  mutants      2 of 2 items passed, 770 s
    PASS  drc          3 of 3 items passed, 779 s
    PASS  rtl          7 of 7 items passed, 866 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_pixel_cycles_milli=1000 bench_blob_cycles=8 synth_cells=54207 die_area_um2=3.9333e+06
    core_area_um2=3.8417e+06 cell_area_um2=1.137e+06 wire_length_um=3.4312e+06 power_mw=53.491 period_ns=8.51
    setup_slack_ns=0.9048 hold_slack_ns=0.024911 timed_endpoints=59844 exceptions=46 excepted_endpoints=660
    max_delays_ns=4
    SIGNOFF PASS pteropod: 30 passed; not applicable: frozen, rebuilt, levels, faults

The other 13 checks (size, structure, placement, antenna, grid, macros, parasitics, electrical, corners,
constrained, exceptions, sdc, routing) passed as well. The figures equal F10's and M7's. Frozen, rebuilt, levels and
faults do not apply to a flat block without an ECO. The worst IR drop was 0.128% on VDD and 0.100% on VSS, and the
worst hold slack +0.025 ns at the label table's ``A_ADDR[1]`` at the fast corner.
