L25: synchronizer stages placed together
========================================

L24m failed the MTBF check because the core reset synchronizer's two stages lay 206 um apart::

    FAIL load: u_reset_core.stage1 drives 193.1 fF, above the simulated 50.0 fF

The stages were already apart after global placement (192 um), so the ECO stage could only put the first stage back
to the characterized cell and could not shorten the wire. The second stage drives the scan bypass mux at the root of
the core reset tree, and the placer pulled it there. The first stage has no timed load of its own, since its D input
is tied and its scan output goes to whatever flop the stitch finds nearby.

Fix
---

The global placement stage now moves every synchronizer first stage beside its second stage before the scan chains
are stitched by location. The second stage keeps its place, because its output is the timed path. The first stage's
input is the crossing, which the constraints bound by a 4 ns max delay and the Gray check by skew. Repair, the clock
tree and legalization then see the pair together, and the scan stitch runs each chain from the first stage straight
into the second, so no first stage needs a scan buffer any more::

    global place: 38 synchronizer first stages put beside their second stages, the farthest was 192.4 um away
    eco: 38 synchronizers, 0 scan paths on a buffer of their own
    eco: the farthest second stage lies 63.7 um from its first stage u_lane0.u_wr_sync.stage1\[1\]$_DFF_PP0_

Legalization and repair moved some pairs apart again, by up to 63.7 um, but the largest first-stage load fell from
193.1 fF to 14.8 fF, of which 9.5 fF is wire.

Before the change, the same commands on this machine rebuilt L24m from the committed files with the same DEF
(316832a745a8), 6 minutes from synthesis to the final stage at 8 threads.

Results
-------

====================================  ==================  ==================
figure                                L24m                L25
====================================  ==================  ==================
DEF                                   316832a745a8        6084e44c80e9
placed / routed utilization           75.58% / 77.20%     75.59% / 77.04%
overflow placed, route stage, DRC     0, 0, 0             0, 0, 0
flow setup / hold after the final     +0.017 / +0.045 ns  +0.042 / +0.036 ns
clk_core insertion / skew (own)       1.954 / 0.568 ns    2.006 / 0.557 ns
skew ECO                              not needed          not needed (0.537 ns)
SRAM lag behind capture registers     0.093 ns            0.046 ns
largest first-stage load              193.1 fF            14.8 fF
MTBF at 8.51 / 7.5 ns, slow           not rated           2.13e15 / 1.29e11 years
column densities, routed              67/72/60/75/79.8%   67/72/59/74/79.2%
====================================  ==================  ==================

``make check-floorplan``, ``check-floorplan-routed``, ``check-clocks`` and ``check-gray`` at both grades, and
``make mtbf`` pass on L25. The MTBF figures include reset releases and come from the characterization at 50 fF.

Not checked
-----------

- Why legalization and repair moved a few pairs up to 64 um apart again was not looked into. Marking the pairs so
  that later stages keep them adjacent was not tried, because the loads stay far below the characterized 50 fF.
- L25 was signed off at 8.51 ns only (F33, ``runs/F33-release33-relayout-signoff.rst``). The delay line repair
  replaced it before its 7.5 ns sign-off, and its later layout needed the pairs put back once more (L26).
