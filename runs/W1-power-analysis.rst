W1: where release 1.0's power goes
===================================

Release 1.0 (commit a327f38, run M2) drew 69.75 mW on the workload at the typical corner. We split that figure by
class, by unit and by register group, and measured how often each large group changes, to decide which groups to
gate in release 1.1. Every table below is the output of ``scripts/power_table.py`` on run M2's sign-off folder (the
power check's ``power/instances.tsv`` and the activity it was computed with, ``activity/activity.tcl``) and on
M2's synthesized netlist, which tells which flops sit behind a clock gate of the RTL::

    python3 scripts/power_table.py build/signoff/pteropod.make build/synth/pteropod.v

The flops are the scan flops of the layout (``sg13g2_sdfrbpq_1`` and ``_2``). Clock tree buffers are the
instances that the tree builder names ``clkbuf_*``.

By class
--------

=======================  =========  =====
class                    instances  mW
=======================  =========  =====
flops                    9586       37.53
clock tree buffers       1867       16.31
SRAM macros              10         12.43
clock gates              180        0.34
other logic and buffers  192476     3.14
=======================  =========  =====

The flops and the clock tree draw 53.8 mW of the 69.75. 3,943 flops sit behind the RTL's 180 clock gates and the
other 5,643 are clocked in every cycle.

By unit
-------

=================  =========  =====  =====  ==================  ========
unit               instances  mW     flops  free-running flops  their mW
=================  =========  =====  =====  ==================  ========
u_labeler          18800      20.35  3708   3708                18.36
(clock tree)       1867       16.31  0      0                   0.00
u_resampler0       3174       3.50   326    0                   0.00
u_resampler2       3143       3.50   326    0                   0.00
u_resampler1       3217       3.48   326    0                   0.00
u_delay2           1038       2.88   174    174                 0.89
u_delay1           1037       2.87   174    174                 0.88
u_delay0           1006       2.87   174    174                 0.89
u_fusion           1337       2.25   399    399                 2.15
u_deskew           2559       1.62   728    104                 0.57
u_normalizer2      2842       1.56   304    0                   0.00
u_normalizer0      2831       1.55   304    0                   0.00
u_normalizer1      2863       1.54   304    0                   0.00
u_sizer            2951       1.29   581    276                 1.24
(top level)        150805     0.96   0      0                   0.00
u_lane2            570        0.87   171    171                 0.81
u_lane1            570        0.86   171    171                 0.80
u_lane0            567        0.86   171    171                 0.80
u_regs             2653       0.37   1150   26                  0.13
u_apb              269        0.20   93     93                  0.20
u_reset_core       2          0.01   2      2                   0.01
=================  =========  =====  =====  ==================  ========

The labeler holds 3,708 of the free-running flops and 18.36 mW of their power.

Register groups of 32 flops or more
-----------------------------------

=========================  =====  =====  ====  ===================================  ==========================
group                      flops  gated  mW    Q toggles per 1,000 cycles per flop  clock edges per core cycle
=========================  =====  =====  ====  ===================================  ==========================
u_labeler.u_table.code_q   1533   0      7.62  0.03                                 1.000
u_labeler.inbox            624    0      3.15  0.00                                 1.000
u_labeler.log_second       288    0      1.45  0.00                                 1.000
u_labeler.log_first        288    0      1.45  0.00                                 1.000
u_lane0.buffer             104    0      0.40  29.21                                0.851
u_lane1.buffer             104    0      0.40  30.26                                0.851
u_lane2.buffer             104    0      0.40  30.66                                0.851
u_resampler2.window        60     60     0.36  141.44                               0.923
u_resampler2.product       72     72     0.35  23.57                                0.923
u_resampler1.product       72     72     0.35  22.44                                0.923
u_resampler0.product       72     72     0.35  22.18                                0.923
u_normalizer0.part         69     69     0.33  76.10                                0.923
u_resampler1.window        60     60     0.33  134.64                               0.923
u_resampler0.window        60     60     0.33  133.09                               0.923
u_normalizer1.part         69     69     0.33  73.83                                0.923
u_normalizer2.part         69     69     0.32  60.66                                0.923
u_resampler1.coef_pin      64     64     0.30  0.01                                 0.923
u_resampler2.coef_pin      64     64     0.30  0.02                                 0.923
u_resampler0.coef_pin      64     64     0.29  0.02                                 0.923
u_fusion.transport_score   32     0      0.20  258.44                               1.000
u_fusion.queued_high       32     0      0.16  0.30                                 1.000
u_fusion.queued_low        32     0      0.16  0.30                                 1.000
u_normalizer2.mean_scaled  38     38     0.16  0.30                                 0.923
u_normalizer1.mean_scaled  38     38     0.16  0.37                                 0.923
u_sizer.divide_fields      35     0      0.16  1.71                                 1.000
u_sizer.cal_fields         35     0      0.15  1.71                                 1.000
u_normalizer0.mean_scaled  38     38     0.15  0.34                                 0.923
u_labeler.pb1_q            32     0      0.15  1.31                                 1.000
u_labeler.pb2_q            32     0      0.15  2.10                                 1.000
u_labeler.pa1_q            32     0      0.14  1.85                                 1.000
u_labeler.pa2_q            32     0      0.14  2.88                                 1.000
u_apb.apb_prdata           32     0      0.07  0.06                                 0.426
u_apb.held_wdata           32     0      0.07  1.09                                 0.426
u_sizer.rec_data           64     64     0.01  2.42                                 0.008
u_regs.request_wdata       32     32     0.00  1.09                                 0.004
u_sizer.g_entry[1].q       59     59     0.00  0.60                                 0.002
u_sizer.g_entry[0].q       59     59     0.00  0.67                                 0.002
u_sizer.g_entry[3].q       59     59     0.00  0.65                                 0.002
u_sizer.g_entry[2].q       59     59     0.00  0.66                                 0.002
u_regs.read_data           32     32     0.00  0.06                                 0.004
u_regs.record_count        32     32     0.00  0.48                                 0.008
u_regs.line_count          32     32     0.00  0.07                                 0.001
=========================  =====  =====  ====  ===================================  ==========================

"Q toggles" counts output changes per 1,000 core cycles and flop on the workload. It is a lower bound on how often
a register loads, since a load may write the value already held. "Clock edges" counts rising clock edges per core
cycle: 1.0 for a free-running clk_core flop, 0.851 for the lane clocks at 9.998 ns, and the open fraction for a
gated group. The three largest groups change almost never: the label codes 0.03 times per 1,000 cycles and flop,
and the inbox and merge log not once. Their exact load conditions were then measured as the enables of the gates
that 1.1 puts on them (run C1). The 64 label-table groups have their enable high in 0.04% of cycles on average and
0.67% at most, and the inbox and merge-log entries in none.

Decision
--------

The label table, the inbox and the merge log are gated (2,733 flops, 13.7 mW in 1.0). The plan's clock gating
section gives the grain, the enables and the expected saving of about 16 mW, and says why the other groups stay
as they are. The groups already behind 1.0's gates (resamplers, normalizers, register file, sizer FIFO, deskew
entries) are left alone. The channel gates are open 92% of the time on the workload, because the channels run.

Not checked here
----------------

The activity comes from a simulation without cell delays, so glitch power is not in any figure. The power run of
the workload, with every line at the nominal lane clocks, has no merges and no line that waits in the inbox, so the
saving in those two groups holds for it and shrinks on images with many merges. The plain workload run, whose
second half drives the lanes at the core period, fills up to 5 inbox entries (run C2).
