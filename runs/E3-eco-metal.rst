E3: release 2.1 in metal on release 2.0's routed database
=========================================================

``make eco`` applies ``eco/rtl.patch`` and ``eco/tests.patch`` to a copy of the sources, synthesizes the copy with
the project's script and settings, and edits release 2.0's routed database (DEF SHA-256 ``ab0e8dc7c0be``) in two
scripted steps, ``eco/spares.tcl`` and ``eco/route.tcl``, followed by the flow's final stage, the GDS and the views
of both grades. The figures below are from the ECO built on main's database, signed off by F17 (8.51 ns, whole sign-off with
``--record``) and F18 (7.5 ns, every group but the decks, with ``--record``) and judged by the project's checks on
the same database. The release sign-offs of both grades are those of M10.

Lines from ``build/eco/pnr/reports/eco_rectify.txt`` and ``eco_spares.txt``::

    registers changed 3
      u_regs.error_flags[7]$_DFF_PP0_ D
      u_regs.read_data[0]$_DFF_PP0_ D
      u_regs.read_data[1]$_DFF_PP0_ D
      u_regs.error_flags[7]$_DFF_PP0_ D: pin u_regs._3126_/B1 (was _1696_) takes a and b with a = _1696_, b = u_deskew._0855_; 2 gates
      u_regs.read_data[0]$_DFF_PP0_ D: pin u_regs._3031_/D (was u_regs._1468_) takes a or not b with a = u_regs._1468_, b = u_regs._0339_; 2 gates
      u_regs.read_data[1]$_DFF_PP0_ D: pin u_regs._3006_/A_N (was u_regs._1443_) takes a and b with a = u_regs._1443_, b = u_regs._0339_; 2 gates
    eco_0 spare_delay2_9 sg13g2_nand2_1 delay2 946.56 508.41 1227.0
    eco_1 spare_delay2_6 sg13g2_inv_1 delay2 942.00 508.41 1227.0
    eco_2 spare_regs_0_14 sg13g2_nor2b_1 regs_0 1116.72 1048.95 621.0
    eco_3 spare_regs_0_6 sg13g2_inv_1 regs_0 1102.32 1048.95 621.0
    eco_4 spare_regs_0_9 sg13g2_nand2_1 regs_0 1106.88 1048.95 271.0
    eco_5 spare_regs_0_7 sg13g2_inv_1 regs_0 1103.76 1048.95 271.0
    dead gates 0:
    spare gates used 6, free 632
    eco: 19680 fill shapes removed in 14 boxes
    [INFO GRT-0009] rerouting 14 nets.
    [INFO DRT-0199]   Number of violations = 0.
    eco: 0 antenna violations

The edited netlist was proved equivalent to the patched RTL before routing (``Verdict: EQUIVALENT``, 11 s).

Trials
------

The first trial took each gate's cluster by the distance from the mean of the cells it joins, and put all six
gates in ``regs_0``. Its deepest pins for ``read_data`` first matched on the search's patterns and missed on 2 of
8,192 patterns of a third set, because the coefficient handshake that also selects the read data rarely completes
on random patterns. The search now takes the nearest pin that matches, confirms each match on 131,072 more patterns,
and a gate whose pin moves must feed no other register. Sign-off's equivalence passed on that trial. The plan's
review then asked for the cluster with the least estimated wire, which moved the timeout's two gates to ``delay2``
(1,227 against 1,350 um), and fill is now also cleared on Metal5, where the router draws long wires.

A second trial held the new wires to Metal2 to Metal4 (``set_routing_layers``) to keep Via4 and Metal5. The router
then cured antennas with jumpers on 88 nets that the change does not touch, so that setting was dropped.

Run time: the spare step 0.8 s, the proof 11 s, the reroute 19 s and the final stage 32 s, against 181 s for the
whole layout from synthesis to the final stage in M9 and 80 minutes for M8's whole ``make signoff``.

Before and after
----------------

Timing is sign-off's, with its own extraction of each database, 5% OCV, max RC at the slow corner and min RC at the
fast one. Release 2.0's figures are F15 and F16. Clock, Gray bus and gate figures are from ``make check-clocks``,
``check-gray`` and ``report-gates`` (``eco-*`` for the ECO) at the slow corner, hold at the fast one.

==========================================  =======================  =======================
figure                                      release 2.0              release 2.1 ECO
==========================================  =======================  =======================
cells added / removed / resized / moved     n/a                      0 / 0 / 0 / 0
nets rerouted (sign-off)                    n/a                      15 (bound 40)
spare gates used / free                     0 / 506                  6 / 500 (2 in delay2,
                                                                     4 in regs_0)
spare flops used / free                     0 / 132                  0 / 132
placed cells, cell area                     65,091, 1,135,357 um2    the same
wire length / vias                          3,497,247 um / 477,752   3,498,649 um / 477,810
8.51 ns setup func slow / typ / fast        +0.904 / +2.063 /        +0.904 / +2.063 /
                                            +2.710 ns                +2.710 ns
8.51 ns hold func slow / typ / fast         +0.232 / +0.126 /        +0.232 / +0.126 /
                                            +0.059 ns                +0.059 ns
8.51 ns setup shift slow / typ / fast       +1.676 / +2.648 /        +1.676 / +2.648 /
                                            +3.176 ns                +3.176 ns
8.51 ns hold shift slow / typ / fast        +0.231 / +0.126 /        +0.231 / +0.126 /
                                            +0.059 ns                +0.059 ns
7.5 ns setup func slow / typ / fast         +0.143 / +2.063 /        +0.143 / +2.063 /
                                            +2.428 ns                +2.428 ns
7.5 ns hold func slow / typ / fast          +0.232 / +0.126 /        +0.232 / +0.126 /
                                            +0.059 ns                +0.059 ns
7.5 ns setup / hold shift, worst            +1.676 / +0.059 ns       +1.676 / +0.059 ns
power on the workload, 8.51 / 7.5 ns        53.706 / 57.305 mW       53.707 / 57.306 mW
static IR drop, worst rail, 8.51 / 7.5 ns   0.089% / 0.100%          0.089% / 0.100%
clk_core insertion / skew, 9,215 pins       1.878 / 0.557 ns         1.878 / 0.557 ns
lane insertion / skew at port registers     0.549 / 0.067 ns worst   the same
SRAM clock table (14 read ports)            no lag over 0 ns         the same, within 0.9 ps
Gray buses, worst delay / bit skew          0.481 / 0.067 ns         the same, within 0.1 ps
worst gate enable setup, 7.5 ns slow        +0.717 ns                +0.250 ns (deskew lane 1)
worst gate enable hold, fast                +0.352 ns                +0.352 ns
block MTBF, slow, 8.51 / 7.5 ns             2.36e15 / 1.43e11 years  the same
router DRC, antennas                        0, 0                     0, 0
lines / branches covered                    98.92% / 96.95%          98.92% / 97.10%
mutants / control mutants, 8.51 ns          27 of 30 / 15 of 20      27 of 30 / 15 of 20
mutants / control mutants, 7.5 ns           27 of 30 / 14 of 20      27 of 30 / 15 of 20
==========================================  =======================  =======================

Every clock table of the project's checks differs from release 2.0's by at most 2.3 ps, from the extraction of the
rerouted neighbours, except the clock gate enables of lane 1's skew FIFO in the deskew, whose setup slack fell by
0.54 ns at both grades. Their enables read the deskew's OR of the active enables (``u_deskew._0855_``), a
``nand3_1`` that now also drives about 420 um of wire to the ``delay2`` spare. The slack stays positive
(+0.250 ns at 7.5 ns), and sign-off's setup slack is unchanged because those paths were not the worst.

Slack through each used spare (``make eco-timing``, on F17's parasitics)::

    eco: spare_delay2_9 setup 3.645 ns (func slow) hold 0.540 ns (func fast)
    eco: spare_regs_0_14 setup 1.988 ns (func slow) hold 0.708 ns (func fast)
    eco: spare_regs_0_9 setup 1.313 ns (func slow) hold 0.682 ns (func fast)

At 7.5 ns, on F18's parasitics, the same cells give +2.665, +1.009 and +0.333 ns of setup and the same hold. The
tightest is the ``ID`` bit 1 path from ``request_addr`` through the address decode, the read multiplexer and the two
spares of ``regs_0`` into ``read_data[1]``, which the spares lengthen by 0.40 ns::

     0.575    6.589 ^ u_regs._3005_/Y (sg13g2_nor4_1)
     0.193    6.782 v spare_regs_0_9/Y (sg13g2_nand2_1)
     0.210    6.992 ^ spare_regs_0_7/Y (sg13g2_inv_1)
     0.458    7.450 ^ u_regs._3006_/Y (sg13g2_nand2b_1)
     ...
               8.192   data arrival time
               8.526   data required time

The worst setup slack of sign-off at 7.5 ns stays an SRAM read at +0.143 ns, and the flow's timer on sign-off's
parasitics reads +0.137 ns at the slow corner and +0.045 ns of hold at the fast one, as for release 2.0.

Mask layers
-----------

``make eco-masks`` compares the two GDS files layer by layer (XOR of the flattened shapes):

===================  ====================  ==================
layer                polygons that differ  area that differs
===================  ====================  ==================
Via1                 11                    0.4 um2
Metal2 (and fill)    59 (143)              98 (1,247) um2
Via2                 64                    2.2 um2
Metal3 (and fill)    49 (13)               150 (75) um2
Via3                 35                    1.3 um2
Metal4 (and fill)    38 (499)              234 (3,014) um2
Via4                 43                    1.6 um2
Metal5 (and fill)    22 (276)              627 (1,303) um2
===================  ====================  ==================

The change needs eight masks, Via1 to Via4 and Metal2 to Metal5. No base layer differs, and neither do Metal1,
TopVia1 and TopMetal1. Sign-off's ``frozen`` check agrees: ``base_layers: 0 changes`` with ports, pins, pin order,
outline and the clock trees. The fill that differs lies in the 14 boxes cleared around the rerouted nets, and was
drawn again by the final stage.

.. image:: ../doc/figures/eco_spares.png
   :width: 480

The picture shows the used spares in green (``delay2`` below, ``regs_0`` at the upper right), the cells whose pins
moved in yellow, the spares' output nets in cyan and their input nets in magenta.

Not checked here: the fill density rules, which sign-off leaves out and release 2.0 already failed (D2), and the
SRAMs' inside, which DRC and LVS see as black boxes.
