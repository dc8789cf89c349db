F19, F20 and K2: the compact part signed off at both grades
===========================================================

The compact layout L13 (commit 84ae608) was signed off whole at both grades with its records written, and the
project's own checks ran on the same database (K2):

- F19: ``signoff run signoff/pteropod_compact.toml --record`` (8.51 ns), SIGNOFF PASS with 29 checks, every goal
  of the locked limits included, in 29 minutes on 12 threads.
- F20: ``signoff run signoff/pteropod_compact_133.toml --record`` (7.5 ns), SIGNOFF PASS with 29 checks, every goal included, in 28 minutes on 10 threads.
- K2: every own check that ``make signoff`` runs, on the same database: scan shift through all 12 chains of the
  placed and routed netlists, the four-state check, the slip crossing's unit bench, the clk_core stop sweep, the
  timeout flag's unit benches, the floorplan check on the placed and routed DEFs and its wrong cases, equivalence of
  the placed netlist, equivalence with release 2.0 (exactly ``error_flags[7]``, ``read_data[0]`` and
  ``read_data[1]`` differ), the clock, Gray bus, hand-off and gate enable checks at both grades, the hand-off
  check's wrong cases and the MTBF check. All passed.

Before and after
----------------

The standard part is release 2.1 (records R7, F13 to F18, E3 and M11), the compact part L13 with F19, F20 and K2.
Timing is sign-off's, at the slow corner with max RC and 5% OCV for setup and at every corner for hold.

=============================================  =============================  ===============================
figure                                         standard part, release 2.1     compact part, release 3.0
=============================================  =============================  ===============================
die (um)                                       2,804.76 x 1,402.38            2,479.68 x 1,239.84
core (um), rows                                2,784.48 x 1,379.70, 365       2,459.52 x 1,217.16, 322
utilization placed / routed                    54.5% routed                   68.48% / 69.83%
densest column, placed / routed                not measured                   0.630 / 0.651 (fifth, east)
cells without fillers, routed                  65,091                         65,167
of them reset tree / hold / spares             1,318 / not counted / 878      1,318 / 976 / 878
wire length, vias                              3,499 mm, not recorded         3,293 mm, 481,948
global-route overflow, placed / route          0 / 0                          0 / 0
setup, func slow, 8.51 ns                      +0.904 ns                      +1.082 ns
setup, func slow, 7.5 ns                       +0.143 ns                      +0.102 ns
setup, shift slow                              +1.676 ns                      +1.863 ns
hold, func fast / typ / slow                   +0.059 ns (worst)              +0.042 / +0.137 / +0.238 ns
hold, shift fast                               +0.059 ns (worst)              +0.042 ns
power on the workload, 8.51 / 7.5 ns           53.71 / 57.31 mW               53.17 / 56.73 mW
IR drop VDD / VSS, 8.51 ns                     0.089% / 0.083%                0.081% / 0.103%
IR drop VDD / VSS, 7.5 ns                      0.100% / 0.094%                0.090% / 0.111%
clk_core insertion / skew                      1.878 / 0.557 ns               1.852 / 0.504 ns
lane insertion / skew at port registers        0.549 / 0.067 ns               0.525 to 0.588 / 0.065 to 0.073 ns
SRAM clock table, worst macro behind its regs  leads everywhere               0.057 ns behind (limit 0.1)
Gray buses, launch to sync / bit skew          0.481 / 0.067 ns               0.536 / 0.105 ns
MTBF, slow corner, 8.51 / 7.5 ns               2.36e15 / 1.43e11 years        2.72e15 / 1.65e11 years
DRC (whole deck) and antennas                  clean                          clean (F19, F20)
layout steps, sign-off                         176 s, 16 and 17 min           152 s, 29 and 28 min
=============================================  =============================  ===============================

The layout time is the sum of the stages' own times on 8 threads (``build/pnr/logs/*.time``). The standard part's
sign-offs took 16 and 17 minutes on an idle machine (M11); F19 ran beside the own checks. The compact part's IR drop
on VSS is the larger, because its top edge lies 277 um from the last of the chip's three VSS straps.

Sign-off figures
----------------

F19's worst setup is BLOB0's port A read into ``u_labeler.pa0_q`` and its worst hold the labeler's column pipeline at
the fast corner::

    setup/func/slow_1p08V_125C   1.0816 ns  u_labeler.u_blob0.u_macro/A_DOUT[1] to u_labeler.pa0_q[1]$_DFF_PP0_/D
    hold/func/fast_1p32V_m40C    0.042287 ns  u_labeler.s5_column[2]$_DFF_PP0_/Q
    drop/VDD  0.080667 % (at most 3), 0.968 mV at clkbuf_2_3__f_clk_lane0 (57.36, 620.427)
    drop/VSS  0.10275 % (at most 3), 1.23 mV at clkbuf_0_clk_lane1 (168.72, 578.729)
    total     53.17 mW on the run test=workload,case=workload +nominal_lanes, mode func, corner typ_1p20V_25C
    SIGNOFF PASS pteropod_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

F20 reads the same read path as its worst setup, and the same hold::

    setup/func/slow_1p08V_125C   0.10188 ns  u_labeler.u_blob0.u_macro/A_DOUT[1] to u_labeler.pa0_q[1]$_DFF_PP0_/D
    hold/func/fast_1p32V_m40C    0.042287 ns  u_labeler.s5_column[2]$_DFF_PP0_/Q to u_labeler.u_lbl.u_macro/A_ADDR[2]
    drop/VDD  0.090417 % (at most 3), 1.09 mV at clkbuf_2_2_0__1746_ (834.96, 597.747)
    drop/VSS  0.11075 % (at most 3), 1.33 mV at clkbuf_0_clk_lane1 (168.72, 578.729)
    total     56.73 mW on the run test=workload,case=workload +nominal_lanes, mode func, corner typ_1p20V_25C
    SIGNOFF PASS pteropod_compact_133: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Both runs wrote their records to ``runs/signoff.csv``.

Own checks (K2)
---------------

::

    ok   clk_core:insertion: clk_core over 9215 pins (every flop and SRAM clock pin) at func_slow: 1.852 ns, limit 3.0 ns
    ok   clk_core:skew: clk_core over 9215 pins (every flop and SRAM clock pin) at func_slow: 0.504 ns, limit 0.6 ns
    ok   sram: 14 SRAM read ports lag their capture registers by at most 0.057 ns (limit 0.1), and reads, writes and input hold of 17 clock pins meet
    ok   gray: 6 buses within 4.0 ns and 1.0 ns of skew at func_slow
    ok   sdc:func:timing: pteropod_133_func.sdc gives the original's port slacks: 494 port and scene rows, 458 with a path, largest difference 0.0 ps
    points: exactly the 3 expected registers differ, no point undecided
    total 7.5 ns slow: data crossings 1.68e+11 years, block with reset releases 1.65e+11 years, bar 1000 years
    floorplan check passed (placed: columns 0.544 0.572 0.480 0.622 0.630; routed: 0.570 0.599 0.494 0.641 0.651)

Open
----

- The hold margin of +0.042 ns at the fast corner is 17 ps below the standard part's, and setup at 7.5 ns keeps
  +0.102 ns on BLOB0's read against the standard part's +0.143 ns.
- The flow's own extracted setup at 7.5 ns (+0.062 ns on L13) and sign-off's differ by the extraction, as they
  did on L12 (-0.081 against +0.035 ns).
- Hold buffers of the standard part were not counted in its records, so that row compares nothing.
