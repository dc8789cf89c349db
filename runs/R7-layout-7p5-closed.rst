R7: the layout closed at 7.5 ns
===============================

Run R6 left three things to fix at 7.5 ns: 70 failing SRAM reads, a core reset that reached its registers through
chains of repair buffers, and 2 tracks of Metal2 overflow west of COEF2. Logic passed after repair at the new
period, so no RTL was changed and ``make equivalence-previous`` against release 1.3's RTL passes with no point
changed. Every trial below was judged on the flow's timing after the clock tree or at global route, and only the last
layout was routed for the record.

SRAM reads
----------

The failing reads were the blob stores' capture registers. The macro's arc and the register's setup leave about
0.05 ns at 7.5 ns before the tree is counted, and the tree clocked each macro from a branch that parted from its
registers' near the root. The early and late derates of the unshared branches then took up to 0.2 ns. Trials on
R6's placement, with the flow's estimate after the tree and its repair:

===============================================  =================  ===============  ===========================
tree                                             worst blob read    clk_core skew    note
===============================================  =================  ===============  ===========================
as in release 1.3                                -0.072 ns          0.367 ns         R6
``-useful_skew 0.3``                             -0.072 ns          0.343 ns         nothing moved
macro pins 0.2 ns early (``-latency_as_skew``)   +0.014 ns          0.551 ns         macros led by 0.10 to
                                                                                     0.23 ns, but on other
                                                                                     branches
capture registers 0.2 ns late                    +0.115 ns          0.614 ns         whole tree 0.4 ns later
one ``buf_1`` at the capture registers           +0.039 ns          0.585 ns
two ``buf_1`` at the capture registers           +0.122 ns          0.674 ns
one ``buf_4`` at the capture registers           +0.050 ns          0.502 ns
clusters after the tree                          +0.19 to +0.39 ns  0.65 to 0.89 ns  registers 0.25 ns and more
                                                                                     after the tree
clusters before the tree, ``buf_4`` leaves       +0.051 ns          0.455 ns
clusters before the tree, ``buf_2`` leaves       +0.107 ns          0.43 to 0.46 ns  the plan
===============================================  =================  ===============  ===========================

Moving the macro early took it off its registers' branch, so the lead it gained went to the derates. Delaying the
registers worked, but only at a skew over the 0.6 ns limit. The plan keeps the registers' share of the tree and
puts the lead inside it. Before the tree, each read port with at most 56 capture registers gets a buffer
(``sram_clock*``) that drives the macro pin and one ``buf_2`` leaf (``sram_capture*``) for every eight registers.
The tree builder counts the time behind the cluster and taps it early, so the registers arrive with the rest of the
tree and the macro leads them by one leaf buffer. Eleven ports have clusters. The COEF ports, with 64 registers and
0.86 ns or more on their reads, have none.

``make check-clocks`` at 7.5 ns on the routed layout lists every SRAM clock pin::

    SRAM clock pin                                clock  regs  reg min    lead    read   write    hold
    u_labeler.u_blob0.u_macro/A_CLK               1.577    27    1.733   0.157   0.139   1.032   0.082
    u_labeler.u_blob2.u_macro/B_CLK               1.563    32    1.718   0.156   0.140   1.970   0.077
    u_resampler2.u_coef.u_macro/A_CLK             1.705    64    1.709   0.003   0.864   1.094   0.045
    ok   sram: 14 SRAM read ports lag their capture registers by at most 0.000 ns (limit 0.1), and reads, writes
    and input hold of 17 clock pins meet

Core reset
----------

A flow stage between scan stitching and repair (``flow/reset_tree.tcl``) now takes out the 1,588 buffers that
timing-driven placement put on the core reset net and builds a tree of 1,318 buffers in five levels over the 9,084
clears, split by location and sized by span. Repair may not touch it. The farthest register is reached 4.62 ns after
the edge, with 3.97 ns of recovery at 7.5 ns, where R6 reached it through 28 cells at 8.02 ns with 0.57 ns. The
worst recovery that sign-off reports is now the bridge's core-reset synchronizer, a 4.0 ns bound, with +0.904 ns.

Routing and spares
------------------

A 30% partial blockage along COEF2's west end cleared the Metal2 overflow of R6. With it, the first routed layout of
the fixes passed timing, but the floorplan check failed on the spares: the placement after the spare stage had
drawn the labeler away from ``labeler_4`` (3 of its cells within 30 um, 20 needed), and normalizer 2's clusters stood
82.4 um apart. The spare stage now keeps a unit's targets 110 um apart and moves a cluster that a second trial
placement leaves with fewer than 24 of its unit's cells (``labeler_4`` and ``deskew_1`` moved). The new placement
crowded COEF2's north-west corner and left a track of Metal5 overflow, which the blockage, widened to 60 um along the
pin edge, removed. That layout is the release.

Before and after
----------------

Flow figures are the router's on its own extraction, scaled as sign-off scales it. Sign-off figures are from F13
(7.5 ns) and F14 (8.51 ns).

========================================  =====================  =====================  =====================
figure                                    R6 (routed trial)      R7, 7.5 ns             R7, 8.51 ns
========================================  =====================  =====================  =====================
cells, placed (no fillers)                66,945                 65,091                 the same
cell area / utilization                   1,149,724 um2, 54.85%  1,135,357 um2, 54.47%  the same
global-route overflow                     2 (Metal2)             0                      the same
setup, func slow (flow)                   -0.061 ns              +0.038 ns              not run
hold, func fast (flow)                    +0.057 ns              +0.045 ns              the same
setup, func slow (sign-off)               not run                +0.143 ns              +0.904 ns
hold, fast (sign-off)                     not run                +0.059 ns              +0.059 ns
setup, shift slow (sign-off)              not run                +1.676 ns              +1.676 ns
power on the workload, typical            not run                57.31 mW (63.5)        53.71 mW (56.0)
static IR drop, VDD / VSS                 not run                0.100% / 0.094%        0.089% / 0.083%
clk_core insertion / skew                 not run                1.878 / 0.557 ns       the same
lane insertion / skew at port registers   not run                0.549 / 0.067 ns       the same
Gray buses, launch to sync / bit skew     not run                0.481 / 0.067 ns       the same
SRAM reads, worst                         -0.061 ns (70 fail)    +0.139 ns              +1.12 ns
clock gate enables, worst setup           not run                +0.717 ns              +1.697 ns
========================================  =====================  =====================  =====================

The clk_core skew of 0.557 ns counts the clustered macros' lead: the earliest sinks are SRAM clock pins and the
latest are registers. That leaves 43 ps below the limit.

Open
----

- The flow's worst path at 7.5 ns is resampler 2's product, 34 cells from ``gap_now`` to ``product[2][23]``,
  +0.038 ns on the flow's extraction, with 0.22 ns of skew against it. Sign-off reads it better.
- Input hold at the macros is +45 ps at COEF2's address, which leaves little for a fix in metal there.
- The reset tree's buffers are sized by span and not by slew. Sign-off's slew check passes on every pin.
