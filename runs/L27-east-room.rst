L27: the east column held at placement, and skew rounds in the clock tree stage
================================================================================

On L26m the floorplan check of the routed DEF failed on its east column (x = 1,977.70 to 2,469.60 um): 80.6% of the
room outside the macros and halos against the bound of 80%. The column placed at 77.7%, and the clock tree (6,700 um2
of buffers there), hold repair (3,100 um2, mostly sg13g2_buf_1 on labeler and sizer registers) and the east port
buffers (780 um2) added three points. Nearly all of the column's cells are the labeler's (250,400 of 299,100 um2) and
the sizer's (15,700 um2). A map of 60 um bins of the placed design showed the room between BLOB1 and BLOB2 packed
evenly at 73 to 85% in both east columns, above the placer's target density of 0.72; the east edge, where the port
buffers stand, read up to 124%.

The flow's partial blockages were read on L26m too. At global placement the cells under them stand at about their
density times the target (10 to 12% under the 15% blockages at the COEF east ends, 19 to 25% under the 30% ones), and
after the repair stage's legalization none stands there: the legalizer treats a partial blockage as a full one. That
is why the partial blockage over the whole east column of L26k left the column empty. The comments in
``flow/macros.tcl`` now say so.

All runs use one netlist (62,027 cells), 8 threads and the 7.5 ns layout period.

=====  ===============================================  ============  =========  =======  ===============================
run    change against the run before                    east column,  clk_core   DEF      note
                                                        routed        skew (ns)
=====  ===============================================  ============  =========  =======  ===============================
L27a   a 95% partial blockage over the room between                   0.669               the clock tree stage stopped:
       BLOB1 and BLOB2 for global placement alone                     (tree                channel 2's gate on a late
       (east_room in ``flow/compact.json``)                           stage)               leaf (0.982 ns against
                                                                                           0.629 ns on L26m)
L27b   the clock tree stage moves the latest pin's      77.6%         0.599                a lane synchronizer's second
       clock gate up the tree while the skew falls                    (ECO                 stage moved 132 um in the tree
                                                                      stage)               stage's repair (pair 155.8 um)
L27c   first stages put back after the tree stage's                   0.671                the ECO stage undid its SRAM
       repair                                                                              delay cell (hold 0.036 ns)
L27d   the earliest read cluster's root one size                      0.619                a delay cell as the root read
       weaker while the skew falls                                                         0.815 ns and was refused
L27e   every read cluster weaker while the skew does                  0.583     6047630b   sign-off timing, clocks and
       not rise                                                                            power passed
L27f   a COEF port's own buffer too, while its read     77.8%         0.552     e6300548   kept
       keeps 0.4 ns
=====  ===============================================  ============  =========  =======  ===============================

Skew is the own clock check's on the routed design (``make check-clocks``), or the stage's own estimate where named.

East room
---------

``flow/global_place.tcl`` puts a partial blockage at 95% over the room between BLOB1 and BLOB2, from their west
halo edge to the core's east edge, before global placement and takes it away after it. The placer's share of that
room falls to 95% of the target, and legalization later keeps the cells where the placer left them. The floorplan
check's five columns read, west to east, on L27f::

    placed  64.4 / 69.9 / 59.8 / 73.8 / 75.1%
    routed  66.4 / 72.4 / 61.6 / 76.4 / 77.8%

against 65 / 72 / 61 / 77 / 80.6% routed on L26m. Placed utilization is 75.95% and routed 77.43% (75.74% and 77.59% on
L26m). The placed design routes globally without overflow, the route stage's global route ends with one track over
on one edge as on L26m, and the detailed route has no DRC marker and no antenna violation.

The placement differs from L26m's everywhere, not only in the east: timing-driven global placement read -0.79 ns on
resampler 1's products at 7.5 ns (L26m -0.08 ns), which the repair stage took to +0.013 ns.

Clock tree
----------

On the new placement the tree builder tapped channel 2's clock gate on a leaf at 0.982 ns, where L26m's was at
0.629 ns, and the gated branch (COEF2, resampler 2 and normalizer 2) ended at 2.242 ns, 0.669 ns after the earliest SRAM
clock pin. The skew rounds that the clock tree stage now runs before hold repair (``flow/clock_tree.tcl``, SKEW ROUNDS)
moved the gate's clock pin one level up::

    skew rounds: clk_core skew 0.675 ns, earliest u_resampler1.u_coef.u_macro/A_CLK, latest u_resampler2.product[0][10]$_DFF_PP0_/CLK
    skew rounds: u_gate_channel2.u_cell past clkbuf_leaf_3_clk_core, skew 0.675 to 0.578 ns

The early end of the tree is then the SRAM read ports: each read cluster's macro leads its capture registers by a
leaf buffer, and the tree builder tapped the clusters early, so that BLOB2's port B stood 0.48 ns before the latest
register on L27c. A weaker root buffer takes the macro and its capture registers later together, which keeps the read.
A delay cell as the root was too slow (0.815 ns of skew), so the rounds step down one size at a time (buf_8, buf_4,
buf_2, buf_1, then the delay cell) and keep a step only if the skew does not rise. On L27f, 16 roots and buffers took a
step, among them COEF1's port, which has no cluster: its own buffer became the delay cell, and its read keeps
0.849 ns at 7.5 ns (own clock check). A leaf buffer moved up past the buffer above it made the skew worse each time it
was tried and was undone.

Moving a gate and weakening a root both cost hold, which the repair that follows pads: 787 hold buffers on L27e
against 740 on L27d, and 788 on L27f. Routed, the own check reads 0.552 ns on L27f, where the stage's estimate read
0.524 ns and the ECO stage's 0.544 ns, so the ECO stage's own skew rounds (target 0.58 ns) did nothing.

Synchronizers
-------------

Repair behind the tree moves cells off the supply rails that sag most, and on L27b it moved
``u_lane0.u_rd_sync.stage2[3]`` 132 um, which left its first stage 155.8 um away. The tree stage now puts back a
first stage more than 20 um from its second after its repair, as the repair stage does (one procedure,
``reseat_synchronizers`` in ``flow/setup.tcl``). On L27f it put back 10 first stages in the tree stage, and the
farthest pair stands 26.3 um apart after the ECO stage.

The check on both layouts (K11)
-------------------------------

K11 ran the floorplan check of ``make check-floorplan-routed`` (``scripts/check_floorplan.py`` and
``flow/compact.json`` at commit 2cd3f8c) on two routed DEFs with their own place and route summaries: L26m's
(31a79ff039c5, rebuilt by M15 on a clean clone) and L27f's (e630054850bd, rebuilt by M16 on a clean clone).

::

    L26m  exit 1
    FAIL bands: column 5 of 5 (x 1977.70 to 2469.60 um): 0.806, 0.2991 mm2 of cells in 0.3711 mm2 outside the macros and halos, more than 0.8
    floorplan check FAILED: 1 faults
    L27f  exit 0
    ok   bands: column 5 of 5 (x 1977.70 to 2469.60 um): 0.778, 0.2886 mm2 of cells in 0.3711 mm2 outside the macros and halos, at most 0.8
    ok   utilization: placed 0.7595, routed 0.7743 of a 2.994 mm2 core without its 44750 fillers, +0.0148 after placement

The other four columns of L27f read 0.664, 0.724, 0.616 and 0.764, and all 25 lines of the check pass.

Results
-------

========================================  ==================  ==================
figure                                    L26m                L27f
========================================  ==================  ==================
synthesized cells                         62,027              62,027
placed / routed utilization               75.74% / 77.59%     75.95% / 77.43%
east column placed / routed               77.7% / 80.6%       75.1% / 77.8%
overflow placed, route stage; DRC         0, 1; 0             0, 1; 0
flow setup at 7.5 ns / hold, final        +0.035 / +0.046 ns  +0.056 / +0.060 ns
clk_core insertion / skew (own check)     2.101 / 0.563 ns    2.181 / 0.552 ns
farthest synchronizer pair                25.0 um             26.3 um
signal pins moved against L26m                                0 of 252
DEF                                       31a79ff039c5        e630054850bd
========================================  ==================  ==================

The sign-off figures of L27f are F36 and F37 (``runs/F36-east-room-signoff.rst``).

Not checked
-----------

- Only one density of the east room's blockage (95%) was laid out. The figure was chosen to take about two points
  off the column, and it took 2.6 at placement.
- The leaf-buffer moves of the skew rounds were never kept on this placement, so their effect on another placement is
  untested.
- L27a to L27d were judged by the flow's and the own clock check's figures only; sign-off's timing, clock and power
  checks ran on L27e and L27f.
