R6: release 1.3's flow at 7.5 ns
================================

The first run of the 133 MHz grade took release 1.3's sources and flow unchanged, with only clk_core's period at
7.5 ns and its setup uncertainty at 3% of it (0.225 ns), from synthesis to the routed layout, at 8 threads. It is the
before column of every later record.

Synthesis met the new period by its own estimate, 0.11 ns to spare, with 54,686 cells against 54,207 at 8.51 ns::

    Note: [FLOW-040] 54686 cells, 9595 of them registers, area 1849819.8; the clock of 7.50 ns is met with 0.11 ns
    to spare, by an estimate of the layout (wires, clock tree, buffers at the ports)
    Note: [FLOW-046] the latest path runs from u_labeler/u_blob1/u_macro/B_DOUT[0] to u_labeler/pb1_q[0]$_DFF_PP0_/D

After the clock tree and its repair, 70 endpoints failed setup at the slow corner, every one of them an SRAM read.
Global routing then ended with 2 tracks of vertical Metal2 overflow just west of COEF2's south-west corner, where the
deskew logic packs the room between the core's edge and the macro, so the route stage stopped at its gate. A trial
that let those 2 tracks through routed with no DRC marker and gave the after-routing column below. That layout is no
result.

Failing endpoints by class
--------------------------

The endpoints come from ``scripts/failing_classes.tcl`` on the saved databases (placement estimate after the tree,
and the routed trial with its extraction scaled as sign-off scales it), both modes at both corners. Classes that
passed are listed with their worst slack where it was under 0.5 ns.

=========================  =========================  =========================
class                      after the tree             routed trial
=========================  =========================  =========================
SRAM reads                 70 failing, -0.072 ns      70 failing, -0.061 ns
logic                      0, worst +0.114 ns         0, worst +0.079 ns
                           (``u_regs.read_data``)     (``u_normalizer0.part``)
reset recovery / removal   0, +0.290 / +0.374 ns      0, over 0.5 / +0.285 ns
ports                      0, hold +0.106 ns          0, hold +0.086 ns
SRAM writes (setup)        0, +0.202 ns               0, +0.354 ns
hold                       0, +0.100 ns               0, +0.057 ns (``u_lbl`` A_ADDR)
=========================  =========================  =========================

The 70 failing reads are the capture registers of the three blob stores. Their path is one macro arc and a flop::

    1.860    clock network delay (propagated)
    6.914    u_labeler.u_blob2.u_macro/A_DOUT[24] (RM_IHPSG13_2P_512x32_c2_bm_bist)
    1.746    clock network delay (propagated), capture
   -0.225    clock uncertainty
    0.084    clock reconvergence pessimism
   -0.317    library setup time

The read leaves about 0.05 ns before the tree is counted. The tree clocked the macro from a branch that parted from its
registers' near the root, so the early and late derates on the unshared branches, up to 0.2 ns, decided the slack.
The macro's own lead over its registers was small in either direction.

Other figures
-------------

=====================================  ===================  ===================
figure                                 release 1.3 (M7)     R6 routed trial
=====================================  ===================  ===================
clk_core period                        8.51 ns              7.5 ns
cells, placed (no fillers)             65,737               66,945
cell area                              1,137,041 um2        1,149,724 um2
utilization                            54.52%               54.85%
setup, func slow (flow)                +0.838 ns            -0.061 ns
hold, func fast (flow)                 +0.038 ns            +0.057 ns
global-route overflow                  0                    2 (Metal2)
clk_core skew (flow, after the tree)   0.363 ns             0.367 ns
core reset, farthest register          7.901 ns, +1.711 ns  8.020 ns, +0.571 ns
=====================================  ===================  ===================

The core reset reached its farthest register through 28 cells, the scan bypass mux and a chain of repair buffers.
It met recovery at 7.5 ns too, but it was still no planned distribution. Power, IR drop and sign-off were not run on
this layout.
