E2: release 1.2 ECO on release 1.1's routed database
=====================================================

The ECO replaces each lane's slip toggle with a request and acknowledge handshake (``doc/plan.rst``, Slip crossing
and Release 1.2 ECO). ``make eco`` applies ``eco/rtl.patch`` and ``eco/tests.patch`` to a copy of the sources,
synthesizes the copy with the project's script, compares that netlist with the routed database's and edits the
database in four scripted steps (``eco/patch.tcl``, ``place.tcl``, ``scan.tcl``, ``route.tcl``), followed by the
flow's final stage, the GDS and the hand-off views. The figures below are from the ECO that ``make signoff`` built
in run M5, on release 1.1's database rebuilt from commit a333110 (routed DEF SHA-256 ``38126460dfd2...``, equal to
M4's). The ECO's routed DEF (``fd14ba11d676...``) is byte for byte that of the first trial on the development
machine.

Lines from ``build/eco/pnr/reports/eco_diff.txt`` and the route log::

    registers removed 12
    registers added 21
    registers changed 3
    gates added 24
    cells dead 14
    nets reached in the database 17
    [INFO GRT-0009] rerouting 132 nets.
    eco: 132 nets routed again

The detailed router left 0 DRC markers and ``check_antennas`` 0 violations. The placement step moved no locked
cell, and each new cell landed within 43.6 um of the centre of the cells it connects to (``eco_place.txt``). Every
new lane flop joined an existing leaf of its own lane tree with fewer than 8 sinks, and every new core flop took
the leaf of the register it replaces (``eco_connections.txt``). The scan step spliced the new flops into the chain
positions of the removed ones, so chains 8 to 10 grew from 137 to 140 flops and no chain ends on a first stage.

Sign-off lines of the ECO's configuration in M5::

    PASS  frozen       7 of 7 items passed, 265 s
            note: placement: frozen.except allows 26 changes
            note: clock_tree: frozen.except allows 33 changes
    PASS  goals        10 of 10 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for pteropod_eco: run once with --record, and commit it

Every check but ``record`` passed. The record rows came from run F8 and the passing run is M6.

Before and after
----------------

Timing is sign-off's, with its own extraction of each database, 5% OCV and max RC at the slow corner, min RC at the
fast one. Clock and Gray bus figures are from ``make check-clocks`` and ``make check-gray`` (``eco-check-clocks``
and ``eco-check-gray`` for the ECO), at the slow corner.

==========================================  =====================  =====================
figure                                      release 1.1 (M5)       release 1.2 ECO (M5)
==========================================  =====================  =====================
cells added / removed                       n/a                    45 / 26
cells resized / moved                       n/a                    0 / 0
nets rerouted (sign-off)                    n/a                    164
cells in the database                       54,288                 54,307
standard cell area                          1,116,444 um2          1,117,055 um2
setup slack func slow / typ / fast          +0.872 / +2.398 /      +0.872 / +2.398 /
                                            +2.916 ns              +2.916 ns
setup slack shift slow / typ / fast         +2.206 / +2.937 /      +2.206 / +2.937 /
                                            +3.341 ns              +3.341 ns
hold slack func slow / typ / fast           +0.200 / +0.126 /      +0.200 / +0.126 /
                                            +0.048 ns              +0.048 ns
hold slack shift slow / typ / fast          +0.200 / +0.126 /      +0.200 / +0.126 /
                                            +0.048 ns              +0.048 ns
power on the workload, typical corner       51.716 mW              51.793 mW
clock tree / flops                          12.195 / 23.833 mW     12.234 / 23.872 mW
static IR drop VDD / VSS                    0.128% / 0.088%        0.128% / 0.089%
clk_core insertion / skew, all 9,101 pins   1.707 / 0.377 ns       1.707 / 0.377 ns
lane trees, port registers, insertion       0.544 / 0.620 /        0.544 / 0.621 /
                                            0.565 ns               0.566 ns
lane trees, port registers, skew            0.069 / 0.075 /        0.069 / 0.075 /
                                            0.069 ns               0.069 ns
lane trees, all sinks, insertion / skew     0.546-0.625 /          0.582-0.693 /
                                            0.071-0.084 ns         0.093-0.151 ns
clock slew, worst pin                       69.3 ps                73.1 ps
worst Gray bus, delay / bit skew            0.926 / 0.537 ns       0.995 / 0.606 ns
                                            (lane 1 wr_gray)       (lane 1 wr_gray)
sign-off exceptions / crossings             42 / 441               46 / 444
==========================================  =====================  =====================

The three lane figures are lanes 0, 1 and 2. The lane trees' skew over all their sinks grew, because the new
flops hang on leaves of the lane trees that drive only internal registers. The skew at the port registers, which
the target binds, is unchanged to the picosecond, and sign-off's lane port skew stays under 0.007 ns. The worst
clock slew moved to ``u_lane1.u_slip_ack_sync.stage2``, whose leaf gained sinks, and stays far below the 150 ps
limit. Bits 2 and 3 of lane 1's write pointer share a leaf
(``clknet_leaf_16_clk_lane1``) with the new request flop, which made it 8 sinks, so they launch 25 ps later. Bit 2,
the worst of the bus, reaches its synchronizer 93 ps later. Its own net is unchanged, and the other 68 ps were not
traced further. Slack did not change in any scene, because no new path is critical and no existing cell moved. The
flow's own timing on sign-off's parasitics (``make eco-timing-before``, ``eco-timing-after``) read the same func slow
setup of +0.850 ns and fast hold of +0.037 ns before and after the ECO. Power rose by 77 uW, of which 39 uW is in the clock
network and 38 uW in flops, where the ECO adds 9 flops net.

Run time
--------

=============================  =================================================
step                           time (8 threads, M5)
=============================  =================================================
``eco/patch.tcl``              0.7 s
``eco/place.tcl``              0.6 s
``eco/scan.tcl``               0.3 s
``eco/route.tcl``              16.2 s
final stage                    23.4 s
``make eco`` in all            92 s, with synthesis of the copy, GDS, views and picture
release 1.1 from scratch       215 s (synthesis 6 s, layout 180 s, hand-off views 29 s)
=============================  =================================================

.. image:: ../doc/figures/eco_cells.png
   :width: 640

The picture (``make eco-picture``) shows the area of lanes 0 and 1 next to the lane SRAMs, with new registers in
green, new gates in yellow and the rerouted nets in cyan.

Base layers
-----------

The block has no spare cells, so the ECO adds 21 flops and 24 gates on the base layers. A metal-only form would have
needed 9 spare lane-clock flops with asynchronous reset and about 30 spare gates already placed near the receivers
(``doc/plan.rst``, Release 1.2 ECO).

Not checked here: the kit's density rules, as for release 1.1 (D2).
