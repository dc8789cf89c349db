R4: dangling cells and unread SRAM outputs
==========================================

The hand-off check of the R3 layout (H1) counted 85 unannotated drivers in the hand-off netlist. One was
``rebuffer10298``, an inverter that the placement repair had left on ``net10297`` with no load. The other 84 were SRAM
read-data bits that no logic reads. None of these nets has metal, so the extraction writes nothing for them.

The route stage now removes every buffer or inverter whose output drives nothing, after the repairs on the global
routes and ahead of legalization::

    dangling cells: 1 buffers and inverters removed

A first attempt (commit 7903134) also left the unread SRAM outputs open in the database. That did not help, because
the netlist writer then gives each open bit of a bus a net of its own (``_NC8845``), or leaves a whole open bus out,
and the timer still lists the pin as unannotated (84 again). The SRAM outputs therefore stay on their nets of one pin,
and the hand-off SPEF covers them (H2).

=====================================  =========================  =========================
figure                                 R3                         R4 (commit 40db887)
=====================================  =========================  =========================
WNS, flow extraction (slow)            +0.875 ns                  +0.875 ns
worst hold, flow extraction (fast)     +0.071 ns                  +0.071 ns
global route, repaired (func_slow)     setup +0.715 ns            setup +0.715 ns
router DRC markers, antennas           0, 0                       0, 0
instances, 139,817 fillers in both     204,120                    204,119
unannotated drivers, hand-off          85 (H1)                    0 (H2)
=====================================  =========================  =========================

The clock and Gray bus reports gave the same figures as on R3 to the picosecond. The final stage, the clock report and
the Gray bus report now pass the extraction to the timer through a written SPEF, in place of a router-only option.
The database and every figure came out the same.
