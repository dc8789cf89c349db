L14 to L16: the layout of release 3.1
=====================================

Release 3.1 repairs the APB bridge (T4), the labeler's emitter (T5) and two assertions (T7). The bridge and the
emitter change the netlist (55,011 cells against release 3.0's 54,658, 9,595 registers in both), so the compact
part was laid out again from synthesis with release 3.0's floorplan, ``flow/compact.json`` unchanged. Each run took
about 6 minutes on 8 threads.

======  ==========================================================  ========  ========  ==========  ===========
run     change                                                      placed    route     setup at    clk_core
                                                                    util.     overflow  7.5 ns      skew (ns)
======  ==========================================================  ========  ========  ==========  ===========
L13     release 3.0's layout (reference)                            68.48%    0         +0.062      0.504
L14     release 3.1's netlist, a decap_8 in a diode gap now         68.64%    0         -0.101      0.724
        replaced by plain fillers
L15     the tree's cells named, buffers and inverters; a cluster    68.64%    0         -0.120      0.578
        lead move that clocks a macro over 0.2 ns ahead is undone
L16     ECO stage on the routed design's extracted wires            68.64%    0         +0.003      0.578
======  ==========================================================  ========  ========  ==========  ===========

Setup is the flow's own figure after the route stage, which reads about 0.2 ns worse than sign-off's extraction
here. Skew is ``make check-clocks GRADE=8.51`` on the routed database, latest late less earliest early arrival over
every clk_core flop and SRAM clock pin at the slow corner.

Diode gaps
----------

The route stage of L14 stopped at once: the router's antenna repair had refilled the rest of a diode's gap with an
``sg13g2_decap_8``, which the stage refused because it only knew how to swap a ``decap_4`` for ``fill_4``. No plain
filler is 3.36 um wide. The stage now replaces any decap cell in a diode gap by plain fillers of the same width,
widest first (``fill_8``, ``fill_4``, ``fill_2``, ``fill_1``), and connects them to the supplies. L14 had four such
gaps, one of them the ``decap_8`` (``fill_4``, ``fill_2`` and ``fill_1``), and routed with 0 DRC and 0 antenna faults. L15's router left no decap cell in a gap.

clk_core skew on L14
--------------------

L14 passed sign-off's timing at 7.5 ns (setup +0.099 ns, hold +0.071 ns, ``--only slack,electrical``) and sign-off's
clocks check, but ``make check-clocks`` failed::

    ok   clk_core:insertion: ... at func_slow: 2.200 ns, limit 3.0 ns
    FAIL clk_core:skew: ... at func_slow: 0.724 ns, limit 0.6 ns

Two causes stacked up. The tree builder had kept to the buffer cells on this netlist, and said so in its log, where
on L13 it had used inverters too. Its root took ``sg13g2_buf_4`` and ``buf_8`` in place of ``buf_8`` and ``buf_16``,
and the gated branches strings of ``buf_1``. Every register came about 0.35 ns later than on L13 (insertion 2.200 ns
against 1.852 ns). The path to ``u_resampler2.coef_pin[21]`` shows it::

    L13   clkbuf_0_clk_core (sg13g2_buf_8) 0.179 ... u_gate_channel2 GCLK 0.902 ... A_CLK 1.803
    L14   clkbuf_0_clk_core (sg13g2_buf_4) 0.271 ... u_gate_channel2 GCLK 1.045 ... A_CLK 2.117

Second, BLOB0's port B read missed by 0.021 ns at the tree stage, so the cluster lead step moved its clock pin up one
level, and the macro then led its capture registers by 0.309 ns. That early pin set the skew's lower end.

L15 names the tree's cells (``sg13g2_buf_1`` to ``buf_16`` and ``sg13g2_inv_1`` to ``inv_16``), which brought the
tree builder's latency from 1.76 to 2.03 ns down to 1.65 to 1.88 ns. Its earlier tree then left BLOB0's port A read
0.033 ns short at the tree stage, and the cluster lead step took that pin two levels up, to a lead of 0.453 ns, and
the stage's own skew check stopped the run at 0.741 ns. A move that would clock the macro more than 0.2 ns ahead of
its earliest capture register is now undone, and ends the moves of that port::

    cluster lead: u_labeler.u_blob0.u_macro/A_CLK past clkbuf_leaf_3_sram_clock16339, read slack -0.033 to -0.005 ns, lag -0.068 to -0.147 ns
    cluster lead: u_labeler.u_blob0.u_macro/A_CLK stays behind clkbuf_leaf_2_sram_clock16339, read slack -0.005 ns, lag -0.147 ns
    cluster lead: u_labeler.u_blob0.u_macro/B_CLK past clkbuf_leaf_4_sram_clock16344, read slack -0.046 to 0.016 ns, lag -0.102 to -0.184 ns
    clk_core skew 0.594 ns (limit 0.6): earliest 1.477 ns at u_labeler.u_blob0.u_macro/B_CLK, ...

After routing, ``make check-clocks GRADE=8.51`` reads insertion 1.993 ns and skew 0.578 ns, and every SRAM read port
lags its capture registers by at most 0.085 ns. Sign-off at 7.5 ns (``--only slack,electrical``) gave setup +0.089
ns and hold +0.076 ns. The same files in the main checkout rebuilt the same DEF (SHA-256 ``0d58da683497``).

ECO on extracted wires (L16)
----------------------------

L15 failed ``make check-clocks GRADE=7.5``, which times the SRAM ports on the router's extraction with sign-off's RC
factors::

    FAIL sram:write: u_delay1.u_ram.u_macro/B_CLK write slack -0.077 ns

The same paths headed the final stage's report: ``u_delay1.write_count[6]`` to ``read_pos[6]`` at -0.120 ns and
into delay line 1's read port at -0.077 ns. On the global routes the route stage had read +0.111 ns after its
repair. Two ``sg13g2_buf_1`` left by that repair drove 0.094 and 0.077 pF of extracted wire, with 0.5 ns each and a
slew near 0.6 ns. Sign-off's own extraction gave +0.089 ns at 7.5 ns for L15.

A new stage between route and final (``flow/eco.tcl``) extracts the routed design, and where func_slow keeps less
than 0.08 ns it repairs setup on those wires, places the repair's cells and routes them incrementally. The margin
covers the final stage's metal fill, which took another 0.05 ns from the paths (-0.068 ns before fill, -0.120 ns
after). A first try that also repaired hold to the route stage's 0.1 ns margin inserted 1,654 hold buffers and was
dropped; the stage repairs setup only. A setup margin of 0.2 ns on the route stage's own repair, tried before it,
left func_slow at -0.127 ns on the global routes, and the stage refused to route.

On L16 the ECO resized 24 cells (22 up, 2 down) and inserted one hold buffer, with 0 router DRC and 0 antenna faults
after its incremental route::

    routed: func_slow  setup  -0.068 ns (tns    -0.136), hold   0.125 ns
    repaired: func_slow  setup   0.061 ns (tns     0.000), hold   0.125 ns

The final stage then reads +0.003 ns, ``make check-clocks`` passes at both grades with the same tree (skew 0.578 ns),
and sign-off at 7.5 ns (``--only slack,electrical``) gives +0.089 ns setup and +0.076 ns hold, as on L15, because
sign-off's worst path was elsewhere. The DEF's SHA-256 is ``92e62bae3bac`` in the main checkout and in a second
folder.

The whole sign-off F21 of L14 at 8.51 ns was stopped in its DRC step once L14 was set aside. Every check it had
finished passed: lock, design, size, placement, structure, grid, antenna, bench, equiv, electrical, parasitics,
crossings, corners, slack, macros, coverage, power, exceptions, clocks, constrained, sdc, routing, LVS, IR, rtl,
gatesim and mutants.

F22, the whole sign-off of L15 at 8.51 ns, ended with ``SIGNOFF PASS`` (29 checks, setup +0.306 ns, hold +0.076 ns,
52.61 mW) before the 7.5 ns clock check failed, and its record was replaced by that of L16 (F23).

Open
----

- Skew keeps 22 ps below its limit, against 96 ps on L13. The tree still comes about 0.15 ns later than on L13, and
  the BLOB0 port B pin leads its registers by 0.18 ns. Why the tree builder kept to the buffers on this netlist was
  not found; naming the cells was enough.
- The lead bound of 0.2 ns was chosen from this run's two moves, not derived from the skew budget.
- The cluster lead step still decides on placement parasitics, where BLOB0's reads read 0.1 ns or so worse than
  after routing.
- The ECO stage's margin of 0.08 ns was set from one layout's fill loss. Its repair ended at +0.061 ns, short of the
  margin, on paths that it could not improve, and the final stage reads +0.003 ns on the router's extraction.
- The router's extraction reads the delay lines' paths about 0.2 ns slower than sign-off's, and the own clock check
  uses it. Which of the two is nearer silicon was not examined.
