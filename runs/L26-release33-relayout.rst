L26: release 3.3 laid out again with the delay line repair
==========================================================

The delay line repair (T11, commit 7c19128) changes the RTL, so release 3.3 is laid out again from synthesis. With
L25's flow the new netlist (62,027 cells) placed with 25 tracks of overflow, which the floorplan check refuses, and
each change after that moved the clock skew, the synchronizer pairs and the east column's density. The trials, in
order, on one netlist and at 8 threads:

=====  ================================================  ========  =========  ========  ==================================
run    change against the run before                     placed    clk_core   east      note
                                                         overflow  skew (ns)  column,
                                                                              routed
=====  ================================================  ========  =========  ========  ==================================
L26a   the repaired RTL on L25's flow                    25        0.550      79.4%     pairs up to 201 um apart
                                                                                        (31.9 fF); DEF 25a19a2e6108
L26b   first stages back beside their second stages      not kept  0.628                pairs within 25 um; SRAM clock
       after repair's legalization                                                      pins up to 0.1 ns before any
                                                                                        register
L26c   the register file's active copies on four gates   not kept  0.612                not kept: the tree builder moved
       (RTL trial)                                                                      channel 0's gate 300 um from its
                                                                                        registers
L26d   ECO skew rounds take any SRAM clock pin behind    not kept  0.622                BLOB1's port A kept 0.034 ns of
       a buffer of its own, with a hold guard                                           hold, so the change was undone
L26e   the tree builder may copy clock gates             not kept  0.622                no gate was copied
L26f   clock gates held in place through the tree        not kept  0.654                insertion 0.15 ns later
L26g   L26a with the ECO rounds of L26d                  25        0.550                the same DEF as L26a
L26h   COEF west blockages 200 um along the pin edge     0         0.588                after two ECO rounds; flow hold
                                                                                        0.018 ns
L26i   SRAM write ports on a delay cell before hold      0         0.575      80.1%
       repair
L26j   the wider blockage on the south side only         0         0.563      80.8%
L26k   a partial blockage over the east column           319,442                        placement left the column empty
L26l   L26j without the write ports' delay cells         0         0.565      80.7%     pairs up to 232 um (41.7 fF)
L26m   L26j with the pairs put back after repair         0         0.563      80.6%     kept
=====  ================================================  ========  =========  ========  ==================================

Skew is the own clock check's, or the ECO stage's first figure where the check was not run (L26e, L26f, L26h). The east
column is the fifth of the floorplan check's columns, whose bound is 80%.

Placed overflow
---------------

The placed design's global route of L26a exceeded the reduced capacities by one track on 18 gcell edges, all with
free tracks. The congestion report put them just south of the COEF2 and COEF1 west ends, from x = 280 to 475 um, and
at COEF2's west end. The nets there are delay line 0's, resampler 2's, the register file's and the reset tree's.
The partial blockage at each COEF west end reached only 60 um along the pin edge. On the south side it now reaches
220 um, and the placed design routes without overflow (L26h, L26j, L26m). Reaching that far on both sides (L26h)
pushed more cells into the other columns.

Clock skew
----------

Two groups set the clk_core skew. The register file's active copies (163 flops on one gate, spread over 835 um)
arrive last, at 2.05 ns on L26b, and the SRAM clock pins first, up to 0.1 ns before the earliest register, because the
tree builder gives each write port a leaf buffer of its own, which drives that one pin fast. On L26b the spread was
0.628 ns against the 0.6 ns limit::

    u_regs.pitch0[3]$_DFF_PP0_/CLK     late  2.0461
    u_labeler.u_blob1.u_macro/A_CLK    early 1.4183
    u_labeler.u_blob1.u_macro/B_CLK    early 1.4239

Four gates for the active copies (L26c) did not shorten the late branch, because the tree builder moved each gate
next to a leaf of its parent tree, 300 um from its registers, and holding the gates in place (L26f) made the tree
later. The clock tree stage now makes each write port's leaf buffer the kit's shortest delay cell before hold
repair, which pads the port's inputs (four ports on L26m, where the other two write ports shared their buffer). The ECO stage can still move read-cluster buffers, and
now any SRAM pin behind a buffer of its own, but it undoes a change that leaves the port under 0.05 ns of hold. On
L26m it tried LBL's port A, which kept 0.045 ns, and undid it::

    eco: clk_core skew 0.593 ns, earliest u_labeler.u_lbl.u_macro/A_CLK
    eco: u_labeler.u_lbl.u_macro/A_CLK lags its earliest capture register by 0.016 ns, hold into its port 0.045 ns
    eco: clkbuf_leaf_1_sram_clock17633 goes back to sg13g2_buf_1

The own clock check reads 0.563 ns on the final design, where the ECO stage's estimate read 0.593 ns.

Synchronizers
-------------

L25 put each first stage beside its second after global placement, but repair's legalization moved some pairs apart
again: 201 um on L26a and 232 um on L26l, whose lane 2 reset synchronizer then drove 41.7 fF against the 50 fF of
the characterization. The repair stage now puts a first stage more than 20 um from its second back beside it and
legalizes again. On L26m the farthest pair is 25.0 um apart and the largest first-stage load is 10.1 fF.

Results
-------

========================================  ==================  ==================
figure                                    L24m (release 3.3)  L26m
========================================  ==================  ==================
synthesized cells                         62,006              62,027
placed / routed utilization               75.58% / 77.20%     75.74% / 77.59%
overflow placed, route stage; DRC         0, 0; 0             0, 1; 0
flow setup at 7.5 ns / hold, final        +0.017 / +0.045 ns  +0.035 / +0.046 ns
clk_core insertion / skew (own check)     1.954 / 0.568 ns    2.101 / 0.563 ns
SRAM read lag behind capture registers    0.093 ns            0.026 ns
largest first-stage load                  193.1 fF            10.1 fF
MTBF at 8.51 / 7.5 ns, slow corner        not rated           1.86e15 / 1.13e11 years
columns, routed                           67/72/60/75/79.8%   65/72/61/77/80.6%
DEF                                       316832a745a8        31a79ff039c5
========================================  ==================  ==================

On L26m ``make check-floorplan``, ``check-clocks`` and ``check-gray`` at both grades, and ``make mtbf`` pass.
``make check-floorplan-routed`` fails on the east column::

    FAIL bands: column 5 of 5 (x 1977.70 to 2469.60 um): 0.806, 0.2991 mm2 of cells in 0.3711 mm2 outside the macros and halos, more than 0.8

It placed at 77.7%, and the clock tree (8,900 um2 of buffers), hold repair (1,600 um2) and port buffers added three
points. The column routes without DRC markers, and the placed design without overflow, but the bound is not met and
stays a listed miss.

Not checked
-----------

- The east column was not held lower at placement. A partial blockage over it (L26k) emptied it, because the placer
  counted the blockage's whole area as taken, and the placer's density settings were not tried.
- The trials moved several things at once only where a run's result was not kept. Placed overflow was not read for
  L26b to L26f.
- The active copies' late branch is left as it is. The tree builder moves clock gates, and neither copies of the gate
  placed with their registers nor a bound on the move was tried.
