F36 and F37: sign-off of release 3.3's layout L27f
==================================================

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
