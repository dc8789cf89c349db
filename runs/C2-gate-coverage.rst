C2: Clock gates opened by the bench runs
========================================

The RTL places 300 clock gates, each an instance of ``clock_gate`` around the kit's ``sg13g2_slgcp_1``. We counted,
for every gate and every one of the 12 bench runs in ``design.json``, the rising edges of its ``clk`` at which its
``enable`` is high. A gate that no run opens is either logic that cannot load or a hole in the tests.

How it was run
--------------

``tb/gate_count.sv`` binds a small counter into every ``clock_gate``. It counts the rising edges of ``clk``, the
edges with ``enable`` high, the edges with ``test_enable`` high and the edges with an unknown ``enable``, and prints
one ``GATE`` line per instance when the run finishes. The bench itself is unchanged.

``make gate-cover`` compiles the RTL, the bench and the counter with the kit's cell and SRAM models in the
simulator, in four states and without timing checks, and runs the 12 plusargs lines in order with 4 threads and the
bench's 40 s limit each. ``scripts/gate_cover.py`` then reads the 12 outputs and writes
``build/gate_cover/summary.txt`` and ``counts.tsv`` (enabled edges per gate and run). It fails on a missing run
output, an unparsed ``GATE`` line, a gate count other than 300, a run without ``BENCH PASS``, and on any gate with
``test_enable`` high or an unknown ``enable`` at a clock edge. The target first checks that the script refuses
``tests/cases/gate_cover_bad``, the first run's output cut off in the middle of a line::

    gate_cover: tests/cases/gate_cover_bad/run01.log:160: unparsed line 'GATE pteropod_tb.dut.u_labeler.g_inbox[5'

We ran it on the RTL of commit a505080. All 12 runs passed, every output held 300 gates, and no gate saw
``test_enable`` high or an unknown ``enable``. Each run took 0.8 to 2.8 s with its compile, and the whole target 21 s.
Two runs of the target gave identical outputs.

====  ====================================================================================
run   plusargs
====  ====================================================================================
1     ``+test=workload +case=workload``
2     ``+test=reset_alone +case=reset_restart +seed=3``
3     ``+test=reset_together +case=reset_restart +seed=4``
4     ``+test=apb +case=skew_ppm +seed=5``
5     ``+test=cases +case=labeler_shapes,merge_log,timeout_emission +gap=0 +ready=70 +seed=6``
6     ``+test=cases +case=labeler_shapes +gap=8 +tight +seed=12``
7     ``+test=cases +case=pitch_low,delay_edges,delay_edges_510,delay_change +ppm=200 +seed=7``
8     ``+test=lane_errors +case=skew_ppm +seed=8``
9     ``+test=cases +case=short_line,timeout_last_line,overrun,merge_overflow,timeout_emission +seed=9``
10    ``+test=backpressure +case=label_stall,label_overflow,long_stall +seed=10``
11    ``+test=cases +case=coef_access,reset_restart,merge_repeat +seed=11``
12    ``+test=buffer_depth +case=buffer_depth +seed=13``
====  ====================================================================================

Run 3 also carries the Verilator reset plusargs, which the four-state simulator does not use.

Results
-------

299 of the 300 gates open in at least one run. The one that opens in no run is ``u_labeler.g_inbox[23].u_gate``.

=============================================  =====  ======  ==============  ===============  ===========
group                                          gates  opened  runs that open  opened by one    opened in
                                                              the group       run only         no run
=============================================  =====  ======  ==============  ===============  ===========
``u_deskew.g_lane[*].g_entry[*].u_gate``       48     48      1-12                             none
``u_gate_channel0``, ``1``, ``2``              3      3       1-12                             none
``u_labeler.u_table.g_group[*].u_gate``        64     64      1-12            55 (run 10)      none
``u_labeler.g_log[*].u_gate``                  32     32      4-9, 11, 12     5 (run 9)        none
``u_labeler.g_inbox[*].u_gate``                24     23      1, 6, 9, 12                      [23]
``u_sizer.g_entry[*].u_gate``                  4      4       1-12                             none
``u_sizer.u_gate_record``                      1      1       1-12                             none
``u_regs.g_word[*].g_byte[*].g_gated.u_gate``  118    118     1-12                             none
``u_regs.u_gate_overflow``                     1      1       4, 10                            none
other ``u_regs.u_gate_*``                      5      5       1-12                             none
=============================================  =====  ======  ==============  ===============  ===========

Of the 120 labeler gates, 119 open. The coverage of the new groups is thinner than the table suggests:

- Label groups 9 to 63 (labels 72 to 511) open only in run 10, whose ``label_overflow`` case fills the table. Every
  other run uses labels 71 and below.
- Merge log entries 27 to 31 open only in run 9 (``merge_overflow``), where the log reaches 32 pairs. Run 5 reaches
  27.
- Inbox gates 0 to 22 open on every take from the inbox, because a take shifts all of them whether they hold an entry
  or not. The deepest inbox in any run was 20 entries (runs 6 and 12), so entries 20 to 22 open but are never
  filled. The workload (run 1) fills at most 5.

Why inbox entry 23 never opens
------------------------------

The gate of entry 23 has no shift term, so it opens only on a push into the 24th place. The labeler lowers
``labeler_ready`` through a register once 12 entries are stored, and the lockstep then stops issuing pixels and line
ends. What is already on the path from the lockstep's ``emit`` register to ``px_valid`` still arrives. That path took
7 cycles for every pixel, and the sum of stored entries and pixels on it was at most 20, in every run but 2 and 3.
Those two reset the core while pixels are on the path, so neither figure applies, and their inbox stayed empty. Entry
23, and with it its gate and 26 flops, therefore looks unreachable while ``INBOX_READY`` is 12. We measured the path
and the sum with a counter bound into the top level for this note, which is not kept.

We did not prove this bound. A line end forced by a new line start while a line is pending does not wait for
``labeler_ready``, and that case was not measured on its own. If a bound of 23 entries or fewer is proved, the last
entry (or more) can go, or ``INBOX_DEPTH`` can come down to the bound. If it is not, a case that fills the inbox
past 23 entries is missing from the tests.

Cross-check in Verilator
------------------------

The same bench and counter, built in Verilator 5.046 with the two-state model of the gating cell from
``tb/scan/sg13g2_slgcp_1.v`` and the kit's SRAM models (26 s build, 0.7 to 5.3 s per run), gave the same set of opened
gates in every one of the 12 runs. 40 of the 3,600 counts differ. The three channel gates differ by one edge in 11
runs and by five in run 12, and seven register-file gates differ by one edge in run 3, which starts from random values
in Verilator.

Not checked
-----------

- A count shows that the enable was high at a clock edge, not that the bench checked what the gated flops loaded.
- Only the RTL was simulated. The synthesized and routed netlists, and scan mode, were not.
- Each run used only its own seed from ``design.json``.
- The inbox bound above is measured, not proved.
