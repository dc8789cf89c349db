C1, C3 and C4: the gated labeler at the frozen outline
======================================================

Both runs build the RTL with the labeler's 120 new clock gates (commit 4fa411a) through the unchanged floorplan,
pins and grid to a routed, filled GDS, and then run the sign-off's power, IR, slack, clocks and electrical checks on
that database (``signoff run --only``, folders ``build/signoff/pw1``, ``sl1`` and ``c3``). The layout takes about
3 minutes on 8 threads, the checks about 7.

C1: gates at the centre of their registers
------------------------------------------

The repair stage moves every clock gate to the centre of the clock pins that it drives before legalizing, so that
its branch starts among its registers (commit a505080). Power on the workload fell from 69.75 mW to 53.13 mW, within
the 56 mW goal on the first layout. Timing closed at both corners, but the clk_core tree was worse than in 1.0::

    clk_core skew 0.443 ns (limit 0.6): earliest 1.362 ns at u_resampler0.u_coef.u_macro/A_CLK,
        latest 1.805 ns at u_fusion.line_low[6]$_DFFE_PP0P_/CLK                       (tree stage)
    ok   clk_core:skew: clk_core over 9101 pins ... at func_slow: 0.500 ns, limit 0.6 ns   (routed)

The latest pins were the resampler 2 coefficient registers behind ``u_gate_channel2`` at 1.769 ns. The gate
report showed why: the three channel gates drive 631 registers each, spread over 850 to 1,500 um, and the sizer's
FIFO gates and the register file's active gate drive registers 1,100 um apart. The centre of such a spread is far
from every register, and the branch from there came out about 1.0 to 1.1 ns long, late against the rest of the tree.

C3: spread gates stay where they were placed
--------------------------------------------

Gates whose registers spread over more than 600 um in either direction now stay where the placer put them (commit
e112e49): 291 of 300 gates move, and the 9 spread ones keep their place. All 120 labeler gates drive registers within
160 um and move. Skew at the slow corner fell to 0.382 ns, hold at the fast corner rose, and power fell further,
because the tree is shorter where the spread gates sit near their enable logic.

=======================================  ================  ================  ================
figure                                   1.0 (M2, R4)      C1                C3
=======================================  ================  ================  ================
power on the workload, typical           69.75 mW          53.13 mW          51.91 mW
clock tree buffers                       16.31 mW          13.09 mW          11.86 mW
setup slack, func slow                   +0.908 ns         +0.762 ns         +0.762 ns
hold slack, func fast                    +0.033 ns         +0.035 ns         +0.061 ns
clk_core insertion / skew, slow          1.687 / 0.358     1.769 / 0.500     1.838 / 0.382
worst enable setup, slow (300 gates)                       1.844 ns          1.408 ns
worst enable hold, fast                                    0.339 ns          0.350 ns
IR drop, worst rail                      0.093%                              0.084%
=======================================  ================  ================  ================

The clock figures are those of ``make check-clocks`` on the routed database with max RC, and the enable figures
those of ``make report-gates``. The worst setup path in both runs is the BLOB0 macro's read into ``pb0_q``
(6.98 ns of access time at the slow corner), as in 1.0. Its capture flop now sees the clock 0.12 ns before the
macro does, which takes 0.15 ns of the 1.0 margin. The labeler gates' enables have 1.70 ns or more at the slow
corner against branches of 0.50 to 0.57 ns.

Power by unit, from ``scripts/power_table.py`` on M2 and on C3 (mW, whole unit / its free-running flops):

================  =============  =============
unit              1.0 (M2)       1.1 (C3)
================  =============  =============
u_labeler         20.35 / 18.36  6.91 / 4.67
clock tree        16.31          11.86
resamplers (3)    10.48          10.46
delay lines (3)   8.62           8.62
fusion            2.25 / 2.15    2.27 / 2.15
normalizers (3)   4.65           4.67
deskew            1.62 / 0.57    1.62 / 0.57
sizer             1.29 / 1.24    1.29 / 1.24
lanes (3)         2.59 / 2.41    2.59 / 2.39
other             1.53           1.60
================  =============  =============

Everything outside the labeler and the tree is within 0.02 mW of 1.0, as expected with unchanged RTL there. The
labeler's 2,733 gated flops draw 0.02 mW in all. The 64 code-group gates are open in 0.04% of the cycles on average,
and the inbox and merge-log gates in none of the power run's cycles.

C4: resampler 2 back on COEF2's pin side
-----------------------------------------

``make signoff`` of C3's commit (run M3) passed the whole sign-off but failed the floorplan check::

    FAIL orientation: coef2 pins face north, but 42% of the resampler cells beside it lie north

Release 1.0 had passed it with 55%. The gated netlist changes only the labeler, but global placement moved
resampler 2 south as a whole (median y 446 um in 1.0, 261 um in C3), into the 100 um strip between ALN1 and ALN2
below COEF2, because the resampler also reads delay line 2, whose macro ALN2 lies in the south row. The layout
was not wrong in timing, but COEF2's 64 read-data pins faced away from most of their loads.

A partial placement blockage over that strip keeps cells there to 30% (commit 381dc0e). Over COEF2's whole width it
moved 99% of the cells north but left one track of overflow at ALN2's north-west corner, where delay line 2's
logic was pushed against its own macro's pins. Ending the blockage at ALN2 leaves that pin side to the delay line:

=======================================  ================  ================
figure                                   C3                C4
=======================================  ================  ================
resampler 2 cells beside COEF2, north    42%               75%
placement overflow                       0                 0
placement WNS (ideal clocks)             +0.662 ns         +0.946 ns
power on the workload, typical           51.91 mW          51.72 mW
setup slack, func slow                   +0.762 ns         +0.872 ns
hold slack, func fast                    +0.061 ns         +0.048 ns
clk_core insertion / skew, slow          1.838 / 0.382     1.707 / 0.377
worst lane insertion / skew at ports     0.533 / 0.065     0.620 / 0.075
worst Gray bus delay / skew              0.470 / 0.094     0.926 / 0.537
worst enable setup, slow / hold, fast    1.408 / 0.350     1.454 / 0.327
IR drop VDD / VSS                        0.081 / 0.084%    0.128 / 0.088%
=======================================  ================  ================

Every check of the floorplan passes again, as do the clock, Gray bus and gate reports. The Gray bus of lane 1's
write pointer has the widest spread of the six (0.926 ns launch to first synchronizer, 0.537 ns between bits) against
limits of 4.0 and 1.0 ns. The sign-off's slack, power, routing, IR, clocks and electrical checks passed on the C4
database (``build/signoff/rec2`` and ``c4``), and ``runs/signoff.csv`` was written from that run. DRC, LVS and the
rest ran in the whole run M4.

