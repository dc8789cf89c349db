F36, F37 and M16: sign-off of release 3.3's layout L27f
========================================================

F36 (8.51 ns, ``-j 14``) and F37 (7.5 ns, ``-j 12``) signed off L27f (commit 9fcf6d0, DEF e630054850bd) with
``--record``, one after the other, from the working build in which the layout was made; F37 ran beside the own
checks K10, which ran at low priority in another build of the same DEF. The lines below are the runs'
own verdict lines, cut at 116 characters, with sign-off's notes left out. Neither ran with ``--release``.

F36, ``signoff run signoff/pteropod_compact.toml --record`` on L27f (8.51 ns)::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 8 s
    PASS  placement    3 of 3 items passed, 15 s
    PASS  grid         7 of 7 items passed, 27 s
    PASS  antenna      1 of 1 items passed, 35 s
    PASS  structure    7 of 7 items passed, 36 s
    PASS  bench        19 of 19 items passed, 47 s
    PASS  equiv        6 of 6 items passed, 72 s
    PASS  macros       15 of 15 items passed, 92 s
    PASS  coverage     3 of 3 items passed, 94 s
    PASS  parasitics   3 of 3 items passed, 101 s
    PASS  electrical   19 of 19 items passed, 102 s
    PASS  corners      12 of 12 items passed, 102 s
    PASS  crossings    13 of 13 items passed, 102 s
    PASS  slack        42 of 42 items passed, 103 s
    PASS  exceptions   3 of 3 items passed, 234 s
    PASS  clocks       34 of 34 items passed, 234 s
    PASS  constrained  19 of 19 items passed, 234 s
    PASS  sdc          26 of 26 items passed, 234 s
    PASS  routing      6 of 6 items passed, 289 s
    PASS  power        7 of 7 items passed, 364 s
    PASS  lvs          12 of 12 items passed, 459 s
    PASS  ir           2 of 2 items passed, 723 s
    PASS  rtl          7 of 7 items passed, 764 s
    PASS  gatesim      24 of 24 items passed, 950 s
    PASS  mutants      2 of 2 items passed, 985 s
    PASS  drc          3 of 3 items passed, 1188 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_pixel_cycles_milli=1000 bench_blob_cycles=8 synth_cells=62017 die_area_um2=3.0744e+06 core_area_um2=2
    SIGNOFF PASS pteropod_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

F37, ``signoff run signoff/pteropod_compact_133.toml --record`` on L27f (7.5 ns)::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 9 s
    PASS  placement    3 of 3 items passed, 17 s
    PASS  structure    7 of 7 items passed, 23 s
    PASS  grid         7 of 7 items passed, 29 s
    PASS  antenna      1 of 1 items passed, 35 s
    PASS  bench        19 of 19 items passed, 36 s
    PASS  equiv        6 of 6 items passed, 73 s
    PASS  macros       15 of 15 items passed, 90 s
    PASS  parasitics   3 of 3 items passed, 97 s
    PASS  corners      12 of 12 items passed, 101 s
    PASS  electrical   19 of 19 items passed, 101 s
    PASS  crossings    13 of 13 items passed, 102 s
    PASS  slack        42 of 42 items passed, 102 s
    PASS  coverage     3 of 3 items passed, 175 s
    PASS  clocks       34 of 34 items passed, 209 s
    PASS  exceptions   3 of 3 items passed, 209 s
    PASS  constrained  19 of 19 items passed, 209 s
    PASS  sdc          26 of 26 items passed, 209 s
    PASS  lvs          12 of 12 items passed, 416 s
    PASS  power        7 of 7 items passed, 499 s
    PASS  routing      6 of 6 items passed, 676 s
    PASS  rtl          7 of 7 items passed, 683 s
    PASS  ir           2 of 2 items passed, 779 s
    PASS  gatesim      24 of 24 items passed, 1172 s
    PASS  mutants      2 of 2 items passed, 1325 s
    PASS  drc          3 of 3 items passed, 1390 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_pixel_cycles_milli=1000 bench_blob_cycles=8 synth_cells=62017 die_area_um2=3.0744e+06 core_area_um2=2
    SIGNOFF PASS pteropod_compact_133: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Figures
-------

=====================================  =========================================  ==================================
figure                                 F36, 8.51 ns                               F37, 7.5 ns
=====================================  =========================================  ==================================
setup, worst                           +0.137 ns, recovery from ``rst_n`` into    +0.091 ns, BLOB0's port B read
                                       lane 2's reset synchronizer (4.0 ns
                                       bound); data +1.071 ns (BLOB0's read)
hold, worst (fast corner)              +0.057 ns, resampler 2's phase register    the same
                                       into COEF2's address
power on the workload                  54.74 mW, clock tree 13.67 mW              58.41 mW, clock tree 15.32 mW
static IR drop, VDD / VSS              0.094% / 0.129%                            0.100% / 0.147%
lines, branches                        99.47%, 98.11%                             the same
mutants, control mutants               27 of 30 (mutant 0 set aside), 15 of 20    26 of 30, 15 of 20
RTL comparison                         11,436 of 11,840 next states proved, the   the same
                                       rest over 64 random runs of 20,000 cycles
bench runs                             55 s in all                                55 s in all
=====================================  =========================================  ==================================

Against F34 and F35 on L26m, power fell by 1.14 and 1.32 mW, with 1.24 mW less in the clock tree at 8.51 ns, and hold
rose from +0.031 to +0.057 ns. The worst figure at 8.51 ns is now an input path: the ``rst_n`` trunk carries four
hold delay cells (2.45 ns at the slow corner) ahead of the lane reset synchronizers, whose 4.0 ns bound keeps
+0.137 ns; on L26m the same bound kept more than +0.982 ns. Which hold check asked for those cells was not traced.

Mutant 0 (a data bit of delay line 1's FIFO entry) was set aside by rule in F36 and survived in F37, on the same
checkout, where sign-off's analysis did not finish within its time.

M16: ``make signoff RELEASE=1`` on a clean clone
------------------------------------------------

M16 ran ``make signoff RELEASE=1`` on a clean clone of commit e8fee24, with the specification's lock beside it and an
empty ``HOME``, from 14:13 to 15:24 UTC; CI (C15) ran at low priority beside it for its first 17 minutes. It rebuilt
the DEF of L27f (e630054850bd). Its summary, with the figures lines cut at 116 characters::

    synthesis                    PASS      9 s
    layout                       PASS    358 s
    handoff                      PASS    252 s
    signoff                      PASS   1109 s
    signoff-133                  PASS   1032 s
    scan-sim                     PASS      7 s
    scan-sim-routed              PASS     10 s
    xcheck                       PASS      4 s
    slip-unit                    PASS      0 s
    core-stop-sweep              PASS      1 s
    flag-unit                    PASS      0 s
    flag-unit-previous           PASS      0 s
    bench-previous               PASS      1 s
    presetn-slow-core            PASS      5 s
    presetn-slow-core-previous   PASS      1 s
    bridge-unit                  PASS      0 s
    bridge-unit-previous         PASS      0 s
    scan-end                     PASS      6 s
    scan-end-previous            PASS      1 s
    gap-merge                    PASS     65 s
    gap-merge-previous           PASS      4 s
    mutant-cases                 PASS     10 s
    mutant-cases-bad             PASS      8 s
    line-ends                    PASS    108 s
    line-ends-previous           PASS      8 s
    short-line-stall             PASS     10 s
    delay-keep                   PASS     36 s
    delay-keep-previous          PASS     38 s
    bench-asserts                PASS      3 s
    bench-asserts-previous       PASS      1 s
    check-floorplan              PASS      2 s
    check-floorplan-routed       PASS      4 s
    equivalence-previous         PASS     24 s
    equivalence-previous-bad     PASS     69 s
    gate-cover                   PASS    134 s
    check-clocks-8.51            PASS     22 s
    check-gray-8.51              PASS     21 s
    check-handoff-8.51           PASS    262 s
    report-gates-8.51            PASS     22 s
    check-clocks-7.5             PASS     25 s
    check-gray-7.5               PASS     24 s
    check-handoff-7.5            PASS    256 s
    report-gates-7.5             PASS     22 s
    check-handoff-bad            PASS    101 s
    check-floorplan-bad          PASS      6 s
    mtbf                         PASS    182 s
    figures: bench_pixel_cycles_milli=1000 bench_blob_cycles=8 synth_cells=62017 die_area_um2=3.0744e+06 core_area_um2=2
    SIGNOFF PASS pteropod_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
    figures: bench_pixel_cycles_milli=1000 bench_blob_cycles=8 synth_cells=62017 die_area_um2=3.0744e+06 core_area_um2=2
    SIGNOFF PASS pteropod_compact_133: 30 passed; not applicable: frozen, rebuilt, levels, faults
    make signoff: PASS

Both sign-offs compared their records: ``PASS  record  17 of 17 items passed`` at each grade. The 8.51 ns run kept
mutant 0 alive (26 of 30), and the 7.5 ns run set it aside (27 of 30).
