G1: Gray pointer buses on the routed database
=============================================

Each lane's elastic buffer crosses with two 4-bit Gray pointers: the write pointer from the lane clock into clk_core
and the read pointer from clk_core into the lane clock. The targets limit each bit's delay from its launch register
to the first synchronizer stage to 4.0 ns and the skew between the bits of a bus to 1.0 ns, at the slow corner with
5% OCV.

``make check-gray`` measured the R4 database (``build/pnr/final.odb`` of commit 40db887) with the scripts of commit
690fd42. The router extracts the wires, and the slow scene reads them with every capacitance times 1.12, the max RC
that sign-off uses, with the ``func`` constraints' 5% derates. The delay is the data arrival at the first stage's D
less the launch clock at the pointer register. The skew is the spread over the bus of the data arrival less the
capture clock at each first stage, so both trees count. Report::

    bus                    launch   capture bits  delay ns  limit  margin  skew ns  limit  margin
    u_lane0.wr_gray     clk_lane0  clk_core    4     0.431    4.0   3.569    0.075    1.0   0.925
    u_lane0.rd_gray      clk_core clk_lane0    4     0.486    4.0   3.514    0.046    1.0   0.954
    u_lane1.wr_gray     clk_lane1  clk_core    4     0.437    4.0   3.563    0.077    1.0   0.923
    u_lane1.rd_gray      clk_core clk_lane1    4     0.490    4.0   3.510    0.038    1.0   0.962
    u_lane2.wr_gray     clk_lane2  clk_core    4     0.447    4.0   3.553    0.063    1.0   0.937
    u_lane2.rd_gray      clk_core clk_lane2    4     0.475    4.0   3.525    0.021    1.0   0.979
    ok   gray: 6 buses within 4.0 ns and 1.0 ns of skew at func_slow

=================  ====================  ==============  =====================  ============
bus                worst delay (4.0 ns)  margin          skew (1.0 ns)          margin
=================  ====================  ==============  =====================  ============
u_lane0.wr_gray    0.431 ns              3.569 ns        0.075 ns               0.925 ns
u_lane0.rd_gray    0.486 ns              3.514 ns        0.046 ns               0.954 ns
u_lane1.wr_gray    0.437 ns              3.563 ns        0.077 ns               0.923 ns
u_lane1.rd_gray    0.490 ns              3.510 ns        0.038 ns               0.962 ns
u_lane2.wr_gray    0.447 ns              3.553 ns        0.063 ns               0.937 ns
u_lane2.rd_gray    0.475 ns              3.525 ns        0.021 ns               0.979 ns
=================  ====================  ==============  =====================  ============

With the nominal extraction, as in R3, the worst delay was 0.480 ns and the worst skew 0.073 ns. Sign-off times
the same paths under the constraints' 4.0 ns max delay, which passed in M1. ``make check-gray-bad`` shows that the
script fails on a table with a slow bit, a skewed bus, missing bits and an untimed bit.
