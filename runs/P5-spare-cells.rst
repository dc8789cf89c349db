P5: spare cells
===============

Release 1.3 places 38 clusters of spare cells before global placement (``flow/spares.tcl``, ``doc/plan.rst``, Spare
cells): 132 scan flops, 506 gates and 240 tie cells, 878 cells in all. A lane cluster holds 9 flops, 17 gates and 10
ties, enough for release 1.2's whole change in its lane, and the other 35 hold 3 flops, 13 gates and 6 ties each.
Every input is tied, every output open, no chain passes a spare, and every spare flop sits on a leaf of its area's
clock. The "before" column is R5, the same flow and RTL without the spare stage (commit e2d9562), and the "after"
column the release database (commit daddee7 and later, sign-off record F10).

First placement
---------------

The first spare layout aimed each cluster at the densest 20 um square around the cells of its part of the unit,
counting every part's cells. The floorplan check's new spread rule then found two pairs stacked almost on top of
each other::

    labeler_0 / labeler_2            centres 18.9 um apart
    normalizer1_0 / normalizer1_1    centres 22.7 um apart

Both pairs' targets lay in adjacent bins on the dense border between their two parts, because the neighbour count
took in the other part's cells. Counting each part's own cells alone moved them to 120 um and more, and the check
now asks for 100 um between two clusters of one unit. The same first layout also needed a 30 um clearance round
every macro, after one cluster beside the gap between ALN1 and ALN2 left two tracks of overflow there.

Sign-off and checks
-------------------

``make check-floorplan`` on the placed DEF::

    ok   spare_clusters: 38 clusters, 878 cells, each beside its unit
    ok   spare_chains: no chain passes a spare
    ok   spare_inputs: every spare input on a tie cell, resets and sets high
    ok   spare_gate_levels: every spare gate input tied low
    ok   spare_ties: every tie serves only the inputs of its own cluster
    ok   spare_clocks: every spare flop on a clock tree
    ok   spare_clock_domains: 132 spare flops on the clock of their kit position
    ok   spare_outputs: spare outputs open
    ok   spare_spread: clusters of one unit at least 100 um apart, closest normalizer1_0 and normalizer1_1 at 120.0 um

Sign-off flagged nothing on a spare, and the configuration needs no allow entry for them. Two of the project's own
checks had to learn about them:

- The hand-off check failed both corners on 770 unannotated drivers, none with a load. They are exactly the open
  outputs of the spares (132 flops with Q and Q_N, and 506 gates), which have no net to annotate. The check now
  counts open spare outputs apart and passes with 0 unannotated drivers and 770 open spare outputs.
- The scan shift simulation stopped on 9,727 scan flops in the netlist against 9,595 on the chains. The count now
  leaves the 132 spare flops out, and all 12 chains shift with every seed.

``make equivalence`` proved the placed netlist with the spares equal to the RTL, as CI runs it, and sign-off's own
comparison of the routed netlist passed.

Before and after
----------------

Sign-off figures (slow corner for setup, fast for hold, typical corner and the workload for power and IR drop):

==========================================  ================  ================
figure                                      R5, no spares     F10, spares
==========================================  ================  ================
placed cells                                64,738            65,737
logic cells                                 51,228            51,228
standard cell area, um2                     1,124,342         1,137,041
utilization                                 54.19%            54.52%
setup func slow                             +0.853 ns         +0.905 ns
setup func typ                              +2.188 ns         +2.245 ns
setup func fast                             +2.778 ns         +2.835 ns
setup shift slow                            +1.910 ns         +1.948 ns
setup shift fast                            +3.251 ns         +3.283 ns
hold func slow                              +0.229 ns         +0.220 ns
hold func fast                              +0.058 ns         +0.025 ns
hold shift slow                             +0.229 ns         +0.220 ns
hold shift fast                             +0.058 ns         +0.025 ns
power, workload, typical                    51.63 mW          53.49 mW
clock power                                 12.24 mW          13.39 mW
sequential power                            23.87 mW          24.56 mW
static IR drop, worst rail                  0.088%            0.128%
clk_core arrival, slow (sign-off)           1.724 ns          1.616 ns
clock skew (sign-off)                       0.309 ns          0.195 ns
port skew (sign-off)                        0.218 ns          0.117 ns
wire length                                 3,370,460 um      3,431,201 um
vias                                        472,359           479,197
DRC                                         0                 0
==========================================  ================  ================

Figures of the flow's own checks on the routed database (``make check-clocks``, ``make check-gray``, slow corner):

============================================  ======================  ======================
figure                                        R5, no spares           F10, spares
============================================  ======================  ======================
clk_core sinks                                9,101                   9,215
clk_core insertion / skew, every sink         2.071 / 0.531 ns        1.816 / 0.379 ns
lane sinks, each lane                         140                     145
lane insertion / skew at port registers       0.597 / 0.075 ns        0.780 / 0.102 ns
lane skew over every sink, worst lane         0.084 ns                0.103 ns
clk_apb sinks, insertion / skew               91, 0.611 / 0.083 ns    94, 0.671 / 0.079 ns
worst Gray bus, launch to sync / skew         0.630 / 0.224 ns        0.464 / 0.114 ns
placed utilization                            52.99%                  53.31%
global-route overflow                         0                       0
router DRC markers, antennas                  0, 0                    0, 0
============================================  ======================  ======================

The spares cost 1.86 mW on the workload, 1.15 mW of it in the clock tree and 0.69 mW in flops, about 14 uW per
spare flop with its share of the tree. The plan's first estimate, 0.5 mW at the flow's slow corner with its default
activity, was low. The block stays 2.5 mW under its 56.0 mW goal. One clock gate per cluster with its enable tied low
would keep the spare flops clocked for the timer and save most of this, but a spare used in an ECO would then need
that gate's enable rewired as well; we left the flops on the leaves for this release.

The spare layout moved lane 2's tree 0.18 ns later at its port registers, within the 1.5 ns limit, and the worst hold
slack fell from +0.058 to +0.025 ns, at the label table's address pin ``A_ADDR[1]`` from ``s5_column[1]`` at the fast
corner. Both pass sign-off, and neither path has a spare on it.

Not checked: the timing of wires from a spare to the logic it would replace (72 to 193 um for release 1.2's lane
change), a trial splice of a spare flop into a chain, and a hold fix made from a pair of spare inverters.
