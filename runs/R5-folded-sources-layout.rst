R5: first layout of the folded sources
======================================

Release 1.2's RTL had only ever been laid out as an ECO on release 1.1's database. Once its patches were folded into
``rtl/`` (commit 4b91be2), we ran the unchanged layout flow on it at 8 threads, before adding spare cells.

The route stage stopped at its gate with one track of overflow::

    [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
    Total          2321033        462686           19.93%             0 /  1 /  1
    Error: route.tcl, 77 route: detailed routing not started: overflow 1

The router's congestion report on the saved global-route database gave the edge and its nets::

    violation type: Vertical congestion
        srcs: net:_0821_ net:_0823_ net:net11666 net:net11668 net:net11821 ... net:net12765
        comment: capacity:17 usage:18 congestion:1
        bbox = (417.6000, 223.2000) - (424.8000, 230.4000) on Layer -

The edge lies just east of ALN1's halo, below its north-east corner. Sixteen of the 18 nets join ALN1's constant
BIST and mask pins to their tie cells, which global placement had packed in the column beside the halo at x 422 to
428 um, and the other two are lane 2 data words on their way to the deskew. Release 1.1's netlist placed these ties
slightly differently and routed with none.

A partial blockage of 30% over 40 x 70 um at ALN1's north-east corner (``flow/macros.tcl``, commit e2d9562) spreads
those ties along the pin edge. The next run routed with no overflow, and the whole sign-off of that database gave
29 passed checks, with only the record check failing, because its figures are compared with release 1.1's rows
(``excepted_endpoints`` 660 against 648, ``exceptions`` 46 against 42, ``wire_length_um`` 3.37e6 against
3.44e6). The exceptions equal those of release 1.2's ECO record (46 and 660), which holds the same constraints.

==========================================  ===================  ===================
figure                                      without blockage     with blockage
==========================================  ===================  ===================
global-route overflow, route stage          1 (Metal2)           0
setup, func slow / func fast (flow)         +0.799 / +2.697 ns   +0.627 / +2.788 ns
hold, func fast (flow)                      +0.034 ns            +0.037 ns
router DRC markers                          not routed           0
setup / hold, sign-off                      not run              +0.853 / +0.058 ns
power on the workload, typical corner       not run              51.63 mW
static IR drop, worst rail                  not run              0.088%
clk_core insertion / skew                   not run              2.071 / 0.531 ns
==========================================  ===================  ===================

The clk_core skew over every sink, 0.531 ns against the 0.6 ns limit, was higher than release 1.1's 0.377 ns. Its
extremes were the SRAM clock pins of the labeler, the earliest sinks, and resampler 2's window registers, the
latest. The spare layout that followed (P5) came out at 0.379 ns with the same tree settings, so we did not change
the tree for it.
