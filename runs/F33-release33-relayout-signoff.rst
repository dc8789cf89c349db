F33 to F35: sign-off of release 3.3's later layouts (L25, L26m)
===============================================================

F33 signed off L25 (commit 99801a7, the synchronizer placement) at 8.51 ns with ``--record`` and ``-j 12``. The delay
line repair then gave the layout L26m (commit 777be36), which F34 (8.51 ns, ``-j 12``) and F35 (7.5 ns, ``-j 11``)
signed off with ``--record``, one after the other. The lines below are the runs' own verdict lines, cut at 116
characters, with sign-off's notes left out. None ran with ``--release``.

F33, ``signoff run signoff/pteropod_compact.toml --record`` on L25 (8.51 ns)::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 11 s
    PASS  placement    3 of 3 items passed, 27 s
    PASS  grid         7 of 7 items passed, 45 s
    PASS  antenna      1 of 1 items passed, 50 s
    PASS  structure    7 of 7 items passed, 54 s
    PASS  bench        19 of 19 items passed, 64 s
    PASS  equiv        6 of 6 items passed, 113 s
    PASS  macros       15 of 15 items passed, 129 s
    PASS  parasitics   3 of 3 items passed, 155 s
    PASS  electrical   19 of 19 items passed, 156 s
    PASS  corners      12 of 12 items passed, 158 s
    PASS  slack        42 of 42 items passed, 160 s
    PASS  crossings    13 of 13 items passed, 164 s
    PASS  coverage     3 of 3 items passed, 167 s
    PASS  exceptions   3 of 3 items passed, 340 s
    PASS  clocks       34 of 34 items passed, 340 s
    PASS  constrained  19 of 19 items passed, 340 s
    PASS  sdc          26 of 26 items passed, 340 s
    PASS  routing      6 of 6 items passed, 407 s
    PASS  power        7 of 7 items passed, 445 s
    PASS  lvs          12 of 12 items passed, 910 s
    PASS  ir           2 of 2 items passed, 1085 s
    PASS  gatesim      24 of 24 items passed, 1566 s
    PASS  mutants      2 of 2 items passed, 1674 s
    PASS  rtl          7 of 7 items passed, 1734 s
    PASS  drc          3 of 3 items passed, 1856 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_pixel_cycles_milli=1000 bench_blob_cycles=8 synth_cells=61996 die_area_um2=3.0744e+06 core_area_um2=2
    SIGNOFF PASS pteropod_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

F34, ``signoff run signoff/pteropod_compact.toml --record`` on L26m (8.51 ns)::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 9 s
    PASS  placement    3 of 3 items passed, 20 s
    PASS  grid         7 of 7 items passed, 29 s
    PASS  antenna      1 of 1 items passed, 38 s
    PASS  structure    7 of 7 items passed, 38 s
    PASS  bench        19 of 19 items passed, 46 s
    PASS  equiv        6 of 6 items passed, 83 s
    PASS  macros       15 of 15 items passed, 102 s
    PASS  parasitics   3 of 3 items passed, 106 s
    PASS  electrical   19 of 19 items passed, 108 s
    PASS  corners      12 of 12 items passed, 109 s
    PASS  slack        42 of 42 items passed, 115 s
    PASS  crossings    13 of 13 items passed, 118 s
    PASS  coverage     3 of 3 items passed, 150 s
    PASS  exceptions   3 of 3 items passed, 233 s
    PASS  clocks       34 of 34 items passed, 233 s
    PASS  constrained  19 of 19 items passed, 233 s
    PASS  sdc          26 of 26 items passed, 233 s
    PASS  power        7 of 7 items passed, 271 s
    PASS  lvs          12 of 12 items passed, 397 s
    PASS  routing      6 of 6 items passed, 465 s
    PASS  ir           2 of 2 items passed, 788 s
    PASS  rtl          7 of 7 items passed, 807 s
    PASS  gatesim      24 of 24 items passed, 1116 s
    PASS  mutants      2 of 2 items passed, 1239 s
    PASS  drc          3 of 3 items passed, 1273 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_pixel_cycles_milli=1000 bench_blob_cycles=8 synth_cells=62017 die_area_um2=3.0744e+06 core_area_um2=2
    SIGNOFF PASS pteropod_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

F35, ``signoff run signoff/pteropod_compact_133.toml --record`` on L26m (7.5 ns)::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 9 s
    PASS  placement    3 of 3 items passed, 22 s
    PASS  structure    7 of 7 items passed, 27 s
    PASS  grid         7 of 7 items passed, 37 s
    PASS  antenna      1 of 1 items passed, 38 s
    PASS  bench        19 of 19 items passed, 58 s
    PASS  equiv        6 of 6 items passed, 122 s
    PASS  parasitics   3 of 3 items passed, 126 s
    PASS  corners      12 of 12 items passed, 127 s
    PASS  electrical   19 of 19 items passed, 127 s
    PASS  slack        42 of 42 items passed, 129 s
    PASS  crossings    13 of 13 items passed, 134 s
    PASS  coverage     3 of 3 items passed, 180 s
    PASS  clocks       34 of 34 items passed, 279 s
    PASS  constrained  19 of 19 items passed, 279 s
    PASS  sdc          26 of 26 items passed, 279 s
    PASS  exceptions   3 of 3 items passed, 279 s
    PASS  macros       15 of 15 items passed, 284 s
    PASS  routing      6 of 6 items passed, 340 s
    PASS  power        7 of 7 items passed, 353 s
    PASS  lvs          12 of 12 items passed, 468 s
    PASS  rtl          7 of 7 items passed, 557 s
    PASS  ir           2 of 2 items passed, 935 s
    PASS  drc          3 of 3 items passed, 1380 s
    PASS  mutants      2 of 2 items passed, 1468 s
    PASS  gatesim      24 of 24 items passed, 1497 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_pixel_cycles_milli=1000 bench_blob_cycles=8 synth_cells=62017 die_area_um2=3.0744e+06 core_area_um2=2
    SIGNOFF PASS pteropod_compact_133: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Worst paths
-----------

==================  ========================================================  ============  ============  ============
check               path on L26m                                              F34           F35           F33 (L25)
==================  ========================================================  ============  ============  ============
recovery, slow      ``u_reset_core.stage2`` to ``u_apb.u_core_reset.stage1``  +0.982 ns     +0.982 ns     +0.743 ns
setup, slow         BLOB0 ``B_DOUT[15]`` to ``u_labeler.pb0_q[15]``           +1.079 ns     +0.100 ns     +1.033 ns
hold, fast          ``u_resampler0.phase_now[4]`` to COEF0 ``A_ADDR[4]``      +0.031 ns     +0.031 ns     +0.057 ns
power, typical      the workload                                              55.88 mW      59.73 mW      53.65 mW
IR drop, VDD / VSS  static                                                    0.103/0.141%  0.118/0.159%  0.098/0.126%
==================  ========================================================  ============  ============  ============

On L25 the hold figure was into BLOB2's port A. On L26m the clock tree stage delays the SRAM write ports' clocks and
pads their inputs, and the worst hold moved to COEF0's address, whose clock pin the tree stage moves up its branch for
the read. The recovery path gained 0.24 ns because the core reset synchronizer's stages now sit together.

Power rose by 2.2 mW from L25 to L26m, nearly all of it in the clock tree (12.84 mW to 14.91 mW), and the routed
wire grew by 111 mm. The workload leaves 0.12 mW below the 56.0 mW limit at 8.51 ns. Each of these figures was written to
``runs/signoff.csv`` by the run.

Mutants
-------

F33, F34 and F35 left survivors 2, 23, 24 and 26 of 30 and control survivors 90, 96, 97, 99 and 102, and each set
mutant 0 aside (``u_delay1.first_new[9]`` stuck at 0 where the FIFO merges a new entry): its analysis showed that it
changes only reads that no output uses. A clean clone's CI run of the same commit (C12) did not finish that
analysis within its time and kept mutant 0 as a survivor, 25 of 30 against the bar of 85%. The sign-off bench's
eleventh run now ends with ``delay_in_line``, which catches survivor 23, and a clean clone then reached 26 of 30
with mutant 0 alive.

M15: the release run
--------------------

``make signoff RELEASE=1`` ran on a clean clone of commit a5ccbcf, with ``build/`` empty, the specification's lock
beside it and an empty ``HOME``. It rebuilt the DEF of L26m (31a79ff039c5) and ran both sign-offs with ``--release``,
each ending in ``SIGNOFF PASS`` with 30 checks and ``record 17 of 17 items passed``, and then every own check. Its
summary::

    synthesis                    PASS      7 s
    layout                       PASS    175 s
    handoff                      PASS    254 s
    signoff                      PASS    954 s
    signoff-133                  PASS    977 s
    scan-sim                     PASS      7 s
    scan-sim-routed              PASS     11 s
    xcheck                       PASS      5 s
    slip-unit                    PASS      0 s
    core-stop-sweep              PASS      0 s
    flag-unit                    PASS      0 s
    flag-unit-previous           PASS      0 s
    bench-previous               PASS      1 s
    presetn-slow-core            PASS      6 s
    presetn-slow-core-previous   PASS      0 s
    bridge-unit                  PASS      0 s
    bridge-unit-previous         PASS      1 s
    scan-end                     PASS      5 s
    scan-end-previous            PASS      2 s
    gap-merge                    PASS     65 s
    gap-merge-previous           PASS      4 s
    mutant-cases                 PASS      9 s
    mutant-cases-bad             PASS      7 s
    line-ends                    PASS    105 s
    line-ends-previous           PASS      8 s
    short-line-stall             PASS     10 s
    delay-keep                   PASS     37 s
    delay-keep-previous          PASS     40 s
    bench-asserts                PASS      3 s
    bench-asserts-previous       PASS      1 s
    check-floorplan              PASS      1 s
    check-floorplan-routed       FAIL      4 s
    equivalence-previous         PASS     23 s
    equivalence-previous-bad     FAIL     30 s
    gate-cover                   PASS    130 s
    check-clocks-8.51            PASS     21 s
    check-gray-8.51              PASS     20 s
    check-handoff-8.51           PASS    246 s
    report-gates-8.51            PASS     20 s
    check-clocks-7.5             PASS     21 s
    check-gray-7.5               PASS     20 s
    check-handoff-7.5            PASS    248 s
    report-gates-7.5             PASS     20 s
    check-handoff-bad            PASS    102 s
    check-floorplan-bad          PASS      5 s
    mtbf                         PASS    181 s
    figures: bench_pixel_cycles_milli=1000 bench_blob_cycles=8 synth_cells=62017 die_area_um2=3.0744e+06 core_area_um2=2.9936e+06 cell_area_um2=1.3655e+06 wire_length_um=3.7976e+06 power_mw=55.877 period_ns=8.51 setup_slack_ns=0.98237 hold_slack_ns=0.031246 timed_endpoints=73552 exceptions=46 excepted_endpoints=664 max_delays_ns=4
    SIGNOFF PASS pteropod_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
    figures: bench_pixel_cycles_milli=1000 bench_blob_cycles=8 synth_cells=62017 die_area_um2=3.0744e+06 core_area_um2=2.9936e+06 cell_area_um2=1.3655e+06 wire_length_um=3.7976e+06 power_mw=59.732 period_ns=7.5 setup_slack_ns=0.099682 hold_slack_ns=0.031246 timed_endpoints=73552 exceptions=46 excepted_endpoints=664 max_delays_ns=4
    SIGNOFF PASS pteropod_compact_133: 30 passed; not applicable: frozen, rebuilt, levels, faults
    make signoff: FAIL

The floorplan check of the routed DEF fails on the east column (80.6% against 80%, ``runs/L26-release33-relayout.rst``),
a listed miss. The equivalence check's wrong case of a sweep with open points failed because its budget of 40,000,000
steps decided every point of the repaired netlist. Commit 60a401d sets 20,000,000, which leaves 122 points open, and
``make equivalence-previous-bad`` then passed on the same clone.
