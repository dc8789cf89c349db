L17 to L21: the layout of release 3.2
=====================================

Release 3.2 replaces the labeler's gap pass by a union table, a translation bank and moves in the entry update
(``doc/plan.rst``, Labeler). The netlist grows from 55,001 to 59,236 cells and from 9,595 to 10,507 registers, so
the compact part was laid out again from synthesis on release 3.0's floorplan. A run took 3 to 5 minutes on 8
threads. Setup is the flow's own figure after the final stage at 7.5 ns, and overflow is the global route of the
placed design with the reduced capacities that the floorplan check reads.

======  ===================================================  ========  ========  ======  ========  =========
run     change                                               RTL       placed    placed  setup at  clk_core
                                                                       util.     over-   7.5 ns    skew (ns)
                                                                                 flow
======  ===================================================  ========  ========  ======  ========  =========
L16     release 3.1 (reference)                              d8e6f21   68.64%    0       +0.003    0.578
L17     the first labeler, whose moves shared the update     415533f   not kept  0       +0.030    0.549
        slots with the run records
L18     update once per cycle, read on port B                18f3020   71.95%    1       +0.032
L19     placer density 0.67, spare trial at that density     18f3020   71.96%    0       +0.057    0.545
L20     a move done once its root is written, the emitter    6d31a4a   72.05%    4       -0.007
        waits only for a bank whose labels can close
L21     a line end waits only for its own run records        c2ea974   71.99%    0       +0.035    0.478
L22     the emitter's read goes ahead of a run record        e140e5d   71.97%    0       +0.045    0.553
L23     100 router rounds, two tracks in the margin, lead     e140e5d   71.97%    0       +0.026    0.542
        moves on the COEF ports past inverter pairs
======  ===================================================  ========  ========  ======  ========  =========

L17 was laid out before the first review of the plan, which showed that its moves could starve at pitch 0.875 and
that its bank always waited for the moves (design review M1, M2). L18 and L20 were set aside for the floorplan check
and for a fault that a case found (below). L21 was set aside when ``make scan-end`` lost four records to label
overflow on its RTL (below), and L22 when its route stage stopped on one track of overflow and COEF2 lagged its
capture registers by 0.110 ns. L23 is release 3.2's layout, with 0 router DRC markers, no antenna fault and 73.37%
utilization after routing.

Reset tree
----------

L17's reset tree stage stopped: a placement buffer on the output of the core reset synchronizer drove nothing after
the scan chains were stitched again, and the stage counted it as a second load beside the bypass mux. The stage now
passes over a buffer whose output has no other pin, which the route stage removes with the other dangling cells.

SRAM read clusters
------------------

The blob stores now read on port B only, so port A has no capture registers. L18's clock tree stage stopped on its
count of 11 read clusters. It now expects 8, and ``scripts/check_clocks.py`` expects 11 read ports with the COEF
ports. The COEF ports have no cluster, and on L22 COEF2 lagged its capture registers by 0.110 ns against the check's
0.1 ns. Clustering the COEF ports too (L23's first trial) put seven tracks of overflow on the route stage's global
route, so instead the stage's lead moves now also run on the COEF ports. The tree uses inverters, and a first trial
moved COEF2's pin past one and inverted its clock, so a pin now passes an inverter only with the one above it. On L23
``make check-clocks`` reads insertion 2.059 ns and skew 0.542 ns at both grades, and every SRAM clock pin lags its
capture registers by at most 0.020 ns (COEF2 moved past one inverter pair, lag 0.072 to -0.092 ns at the stage).

Placement density
-----------------

With release 3.2's netlist the cells fill 63% of the room outside the macros and halos, against 57% before, so the
placer's target density of 0.64 left almost no room for routability spreading. L18's placed design overflowed one
Metal4 track (tightest area at x = 1,613 um, y = 706 um, beside the union table's and the bank's registers), and its
placed utilization of 71.95% was outside the check's 68.4% +/- 1.5%. Placement alone, which takes about 40 s, was
tried at other densities::

    density 0.70            overflow 0, spare clusters fusion, labeler_8 and sizer_1 short of their units' cells
    density 0.66 / 0.67     overflow 1 / 0, spare cluster sizer_1 with no sizer cell within 30 um
    density 0.68            overflow 0, spare clusters normalizer0_1 and sizer_1 short
    0.67, trial at 0.67     every floorplan check passes

The spare stage placed its clusters from a trial placement at a fixed density of 0.45, the standard part's, so
at the compact part's own density the units moved away from them. The trial now takes the layout's density. The
placer's density is 0.67, and the floorplan check expects 72% +/- 1.5% placed. The placed-design overflow still
moves with the netlist on this floorplan: L20's netlist, which differs from L19's by a few registers, overflowed
four tracks, and L21's none (tightest area 102% of what detailed routing can fill, at x = 1,915 um, y = 806 um).

After the clock tree, L22's route stage stopped on one Metal2 track over the reduced capacity at x = 1,757 um,
y = 734 um, on an edge where the router reported free tracks. Placements at densities 0.66, 0.68, 0.69 and 0.70
gave one to four such tracks at the route stage, and one site of padding round the union table's and the bank's
registers gave one while breaking eight spare clusters. With 100 rounds against congestion instead of 50 one track
stayed. The route stage now starts detailed routing with up to two tracks over the reduced capacities where the
router reports free tracks on every such edge, and the placed design's check still allows none. L23 started with
two and routed with 0 DRC markers.

The line-end fault of L20
-------------------------

Case ``merge_short_after`` puts a short empty line after each line with 32 pairs. On L20's RTL the short line's end
waited for the entry update to be idle while the previous line's moves kept it busy, about 71 cycles, and the inbox
reached 21. A line end now waits only for its own run records before the bank's load, and the case passes at both
grades (T8).

Records under a sizer backlog
-----------------------------

``make scan-end`` ran on L21's RTL and lost four of ``sizer_backlog``'s 714 records at 9.99 ns to label overflow
(``ERROR`` 0x800, ``OVERFLOW_COUNT`` 4). Since the update read on port B, a run record took port B in the cycle in
which the emitter wanted to read, and the emitter's records came every 10 cycles instead of 8 in dense lines, so the
labels were freed later. The first labeler of L17 still passed. Now the emitter's read goes first and a run record
that meets it issues one cycle later, before the next run can end (commit e140e5d). The case passes again, with
714 of 714 records, and ``bench_blob_cycles`` stays 8.

Not checked
-----------

- L17 to L20 were not signed off in full. The sign-off F26 of L19 passed every check it reached (bench, design,
  size, placement, structure, grid, antenna, electrical, macros, corners, slack, coverage, constrained, exceptions,
  clocks, sdc) before it was stopped for L20.
- The density was chosen from four placements of one netlist. Why 0.66 still overflowed and 0.67 did not was not
  looked into further. The routing margin beside the labeler is small, and a further change of the netlist may
  need the floorplan to give the labeler room (a partial blockage or a wider east band).
