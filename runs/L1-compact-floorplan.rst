L1 to L13: the compact floorplan
================================

The compact part's first floorplan (``doc/plan.rst``, Compact part) kept the standard part's arrangement in the
2,479.68 x 1,239.84 um die. Thirteen layout runs on the folded netlist (54,658 cells) took it to a routed layout that
passes the floorplan check and sign-off's timing at 7.5 ns. Each run went through placement and the route stage's
global route, which starts detailed routing only with no overflow and setup within 0.085 ns. Placement takes about
50 s and the whole layout about 3.5 minutes on 8 threads here, so each run tested one diagnosed cause.

Runs
----

=====  =========================================================  =========  ========  ===========  ==================
run    change                                                     placed     route     setup after  result
                                                                  overflow   overflow  repair (ns)
=====  =========================================================  =========  ========  ===========  ==================
L1     the plan's floorplan                                       3          32        +0.137       stopped
L2     COEF0 and COEF1 30 um lower (200 um channel under ALN0)    0          2         +0.095       stopped
L3     west column 250 um, 30% blockage at the pair's west end    0          1         +0.122       stopped
L4     30% blockage at BLOB0's south-west corner                  3          0         +0.128       routed, check fails
L5     the pair's turn blockage up to the north row's halo        0          4         +0.074       stopped
L6     Metal3 held back by 0.35 in place of 0.5                   0          1         +0.071       stopped
L7     Metal4 and Metal5 held back by 0.10 (dropped)              2          1         +0.075       stopped
L8     lane groups centred at y = 515 um, upper layers at 0.15    0          0         +0.073       routed, check fails
L9     COEF2 turned south over a 181 um strip, lanes at 556 um    0          0         -0.149       stopped
L10    the tree stage's cluster lead step                         0          0         +0.063       routed
L11    decap refill of the router's diodes swapped back, 8 threads  0        0         +0.063       routed, clocks fail
L12    cluster lead also for a macro that lags by over 0.05 ns    0          0         +0.014       routed, MTBF fails
L13    second stages follow their first stages on the scan chains  0          0         +0.062       the layout
=====  =========================================================  =========  ========  ===========  ==================

Setup is the flow's func_slow figure at 7.5 ns after the route stage's repair. L10 ran on 6 threads in a folder of
its own and L11 repeated it on the flow's 8 threads with the same figures.

Overflow at the macro corners
-----------------------------

Every overflow of L1 to L7 was one track on a few gcell edges, each at a macro corner, and the router reported free
tracks on all of them. The congestion reports named the cause each time:

- L1, horizontal at COEF0's north corners (x = 216 to 245 and 1,000 to 1,037 um, y = 835 to 878 um), in the 170 um
  channel under the north row that carries the register file's buses and resampler 0.
- L2, vertical beside the west ends of COEF0 and COEF2 (x = 223 to 245 um), where the deskew's routes pass.
- L3, vertical at BLOB0's south-west corner (x = 1,051 um, y = 1,001 um), register file nets bound for the sizer and
  the normalizers.
- L4, on the placed design only, vertical at x = 1,044 um beside the pair's east end, as row Y11 of the design review
  warned: the register file's routes come down from its pocket past the turn region's top.
- L5 and L6, horizontal at the west edge of the pair's turn region (x = 886 um) and in the lane column beside COEF1.
- L7, the same spot in the lane column, with the tightest area at 101% of what detailed routing can fill::

      [INFO GRT-9011] Tightest area (115.2, 662.4) (144.0, 691.2) um: 101% of what detailed routing can fill

The lane groups sat at the middle of the west edge (y = 530 to 710 um), facing the COEF0 and COEF1 pair, so every
route from the lanes and the deskew east had to turn round the pair in a 250 um column. Centred on the channel under
COEF1 instead (L8), the placed design and both global routes of the route stage ended with no overflow and the
tightest area at 88 to 96%.

Resampler 2 and COEF2
---------------------

L8 routed with no DRC or antenna marker, and sign-off's timing group at 7.5 ns passed with setup +0.088 ns and hold
+0.037 ns. The floorplan check failed on it twice::

    FAIL orientation: coef2 pins face north, but 27% of the resampler cells beside it lie north
    FAIL spare_clusters: cluster normalizer2_0 at (1129.9, 49.1) has 0 cells of u_normalizer2 within 30 um

ALN2 lies wholly under COEF2 in the compact part (row Y12), so resampler 2 followed its delay line and normalizer 2
into the south row's gap east of ALN2 (median x = 1,071 um, y = 200 um), away from COEF2's pin edge, and the spare
stage's trial placement left a normalizer 2 cluster there. In L9 COEF2 faces south (R0) at y = 412.02 um, over a
181 um strip shared with the north-facing pins of ALN1 and ALN2, and the strip's 30% blockage is gone. Resampler 2 and
the delay lines' read logic stand in the strip, and the floorplan check passed on the placed design.

The cluster lead
----------------

L9 stopped at the route stage with setup -0.149 ns. The path was BLOB0's port A read into ``u_labeler.pa0_q``::

    1.366 ^ sram_clock14242/X (sg13g2_buf_8)
    1.518 ^ clkbuf_0_sram_clock14123/X (sg13g2_buf_2)
    1.680 ^ clkbuf_leaf_0_sram_clock14123/X (sg13g2_buf_4)
    1.681 ^ u_labeler.u_blob0.u_macro/A_CLK
    ...
    8.983 ^ u_labeler.pa0_q[1]$_DFF_PP0_/CLK        (capture, through sram_capture14243)
                                    -0.063   slack (VIOLATED)

The tree builder had built two levels of its own between the cluster buffer and the macro pin, so the macro lagged
its capture registers by 0.2 ns. The cluster's plan drives the macro from the cluster buffer, one leaf buffer ahead
of the registers. The same tree with ``-useful_skew 0.1`` came out identical (L9b, dropped). The clock tree stage
now moves a macro's clock pin up past the last tree buffer on its branch while the read misses, one level at a time
(L10)::

    cluster lead: u_labeler.u_blob0.u_macro/A_CLK past clkbuf_leaf_0_sram_clock14123, read slack -0.085 to 0.002 ns
    clk_core skew 0.483 ns (limit 0.6): earliest 1.440 ns at u_labeler.u_blob0.u_macro/A_CLK, latest 1.923 ns ...

L10 routed with 0 DRC and 0 antenna markers, but the router's antenna repair had put a diode into a filler's gap and
refilled the rest with a ``sg13g2_decap_4``, a cell that the flow keeps out because it breaks the kit's Metal1 spacing
rule M1.b. The route stage swaps such a cell for the plain filler of the same width (L11)::

    diode gaps: FILLER_ANT_2 is a sg13g2_fill_4 again

On L11 the project's clock check failed on delay line 1's read port, clocked 0.101 ns after its earliest capture
register against a limit of 0.1 ns, although its read kept 1.085 ns at 8.51 ns::

    FAIL sram:lead: u_delay1.u_ram.u_macro/B_CLK is clocked 0.101 ns after its earliest capture register, limit 0.1 ns

At the tree stage the same port lagged by 0.073 ns. The cluster lead step now also moves a macro's pin up while it
lags its earliest capture register by more than 0.05 ns, half the check's limit (L12)::

    cluster lead: u_delay1.u_ram.u_macro/B_CLK past clkbuf_leaf_0_sram_clock14117, read slack 0.129 to 0.286 ns, lag 0.073 to -0.104 ns
    cluster lead: u_labeler.u_blob0.u_macro/A_CLK past clkbuf_leaf_0_sram_clock14123, read slack -0.085 to 0.002 ns, lag 0.044 to -0.078 ns
    clk_core skew 0.493 ns (limit 0.6): earliest 1.432 ns at u_delay1.u_ram.u_macro/B_CLK, latest 1.924 ns ...

On L12 the flow's extracted figure at 7.5 ns is -0.081 ns, on one path from the fusion's line counter to delay line
0's read index through a ``sg13g2_nand2_1`` that drives 0.140 pF with a 1.31 ns slew. Sign-off's own extraction
reads that path and the rest better: its timing group passes with setup +0.035 ns and hold +0.058 ns.

Before and after
----------------

Flow figures are the router's on its own extraction, scaled as sign-off scales it. Sign-off's timing figures come
from ``signoff run signoff/pteropod_compact_133.toml --only timing`` on each database.

========================================  ==================  ==================  ==================
figure                                    L8                  L11                 L12
========================================  ==================  ==================  ==================
utilization placed / routed               68.42% / 69.83%     68.47% / 69.90%     68.47% / 69.95%
column densities at placement             0.53 0.57 0.49      0.54 0.57 0.48      the same as L11
                                          0.63 0.63           0.62 0.63
global-route overflow, placed / route     0 / 0               0 / 0               0 / 0
floorplan check                           2 faults            passes              passes
setup / hold, flow, 7.5 ns                -0.024 / +0.038 ns  -0.002 / +0.048 ns  -0.081 / +0.044 ns
setup / hold, sign-off, 7.5 ns            +0.088 / +0.037 ns  +0.024 / +0.060 ns  +0.035 / +0.058 ns
clk_core skew, tree stage / routed        0.483 / not run     0.483 / not run     0.493 / 0.572 ns
worst SRAM lag behind its registers       not run             0.101 ns (fails)    0.010 ns
DRC and antenna markers                   0 / 0               0 / 0               0 / 0
========================================  ==================  ==================  ==================

The routed clk_core skew comes from ``make check-clocks`` (limit 0.6 ns). L12 keeps 35 ps of setup at 7.5 ns
against L8's 88 ps, because the two reads whose macros the tree left behind now lead by one skipped level only.
L12's whole sign-off at 8.51 ns passed (29 checks, setup +0.215 ns, hold +0.058 ns, 53.30 mW), but the project's
MTBF check stopped on it::

    FAIL cell: first stage u_apb.u_core_reset.stage1 is sg13g2_sdfrbpq_2, and only sg13g2_sdfrbpq_1 is characterized
    FAIL load: u_apb.u_core_reset.stage1 drives 254.6 fF, above the simulated 50.0 fF

The APB bridge's indicator of the core reset is placed beside the core reset synchronizer in the band (x = 658 um,
y = 571 um), away from the rest of the APB chain under the north window. The chain climbs in 20 um bands, and in
this band it ran from the second stage to the first stage and then up to the next band, so the first stage drove
the hop and repair upsized it. Scan stitching now puts every second stage right behind its first stage, 52 of them
(L13). The first stage then drives only its second stage beside it, and the MTBF check passes on L13.

========================================  ==================
figure                                    L13
========================================  ==================
utilization placed / routed               68.48% / 69.83%
global-route overflow, placed / route     0 / 0
floorplan check                           passes
setup / hold, flow, 7.5 ns                +0.062 / +0.047 ns
clk_core insertion / skew, routed         1.852 / 0.504 ns
worst SRAM lag behind its registers       0.057 ns
cluster lead                              no level skipped
DRC and antenna markers                   0 / 0
========================================  ==================

The tree of L13 led every clustered macro without the cluster lead step. The whole sign-offs of L13 are F19 and F20.

Open
----

- The cluster lead step takes its decision from the tree stage's placement parasitics. It moved two pins on L12 and none on
  L13, and a read or lag that fails only after routing is left to sign-off and the clock check.
- The column rule bounds each column's density against its free area, not against its capacity under the partial
  blockages (row Y10 of the design review).
- L8's whole sign-off was stopped during its decks when L11 replaced it. Its other groups had passed at 8.51 ns,
  with IR drop 0.10% on both rails.
