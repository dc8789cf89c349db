Design review
=============

The plan was reviewed against the requirements before the RTL was written, and again later from the written plan. Each
row gives the failing case that was shown, its severity, what was changed and the test or run that covers it. Rows R1
to R8 come from the first review and S1 to S5 from the second. Rows G1 to G18 come from the review of the clock gating
plan of release 1.1 (``doc/plan.rst``, Clock gating), made from the specification and the plan alone. Rows K1 to K17
come from the review of release 1.2's slip crossing and ECO plan (``doc/plan.rst``, Slip crossing and Release 1.2
ECO), made in the same way. Rows V1 to V16 come from the review of release 1.3's statement of lines that lost samples
and of its spare cells (``doc/interface.rst``, Clocks and Lines that lost samples; ``doc/plan.rst``, Spare cells),
made from the plan and the interface alone. Rows W1 to W15 come from the review of release 2.0's 133 MHz grade
(``doc/plan.rst``, Speed grades), made from the requirements, the plan and the interface alone. Rows X1 to X16 come
from the review of release 2.1's metal-only ECO (``doc/plan.rst``, Release 2.1 in metal, and the new line timeout rule
of ``doc/interface.rst``), made from the requirements, the plan and the interface alone. Rows C1 to C4 come from the
first review of the compact part (``doc/plan.rst``, Compact part, with ``flow/compact.json``), and rows Y1 to Y16 from
a second review that worked its sizes, pins, timing, power grid, congestion and spares through with numbers, made from
the requirements, the plan, the interface and the layout description alone. In those rows the standard part's macro
places are the ones that release 2.0's macro script gives, and macro pins and arcs are those of the kit's LEF and slow
Liberty views. Rows M1 to M20 come from the review of release 3.2's labeler, which joins merges during the line and
moves their totals during the next (``doc/plan.rst``, Labeler and the line limits), made from the requirements and
the plan alone. M1 and M2 were found on the plan's first form, whose moves shared the update slots with the run
records and whose bank always waited for the moves. Rows N1 to N16 come from a second review of the changed plan,
made in the same way. Rows P1 to P17 come from the review of release 3.3's labeler, whose line ends no longer stop the
pixels and whose moves come from a queue in join order, and rows Q1 to Q20 from a review of the pixel path at line
ends and of the interface's line-period rule (``doc/plan.rst``, Delay line, Resampler, Labeler and the line limits),
each made from the requirements and the plan alone. Release 3.3 closes rows N3 and N5. Rows with severity none record
a case that was worked through and found to hold. Testbench runs are
named by their plusargs (``tb/pteropod_tb.sv``), and model checks by their test class (``tests/test_model.py``).

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Pitch 0.75 with lanes at 100.02 MHz asks for 1.13 pixels per core cycle against a port that carries one, so the
       pixel latency grows without bound. At lane speed a cycles-per-pixel figure can never reach 1000.
     - high
     - Pitch limited to 0.875 to 2.0. The throughput figure is measured on capacity lines with the lanes at the core
       period. The deskew asserts ``deskew_no_stall``.
     - ``test=workload`` (``pixel_cycles_milli``), latency on every pixel in every run, case ``pitch_low`` at +200 ppm
   * - R2
     - Delay 511 at equal pitch broke the first rule ``delay + lag + 4 <= 512``, so delays 509 to 511 could not be set.
     - high
     - The filter window sits in flops and each sample is read from the macro once. The rule is ``delay + lag <= 511``.
     - cases ``delay_edges`` (0, 1, 511) and ``delay_edges_510``, case ``overrun`` for the flag
   * - R3
     - After ``rst_n`` in mid-traffic with delay 32 the first line read unwritten ALN words and LBL labels, opened false
       particles and sent records with no particle.
     - high
     - Each delay line counts the samples written since reset and returns 0 with the foreground off beyond it. The
       labeler reads LBL as background until it has written a whole line.
     - ``test=reset_alone`` (``rst_n`` in mid-line, then case ``reset_restart`` from a fresh start), ``make xcheck``
       (four-state RTL and netlist with unknown SRAM words)
   * - R4
     - In shift mode a clk_core scan flop (the lane soft reset) drove every lane-1 flop's reset, so the lane chain was
       cleared by the data shifted through it.
     - medium
     - The lane reset bits are gated by ``scan_mode``, so each reset wrapper passes only its pin reset in shift.
     - ``make scan-sim`` and ``make scan-sim-routed`` (random and mostly-one patterns through all 12 chains of the
       placed and routed netlists), with its bad case in ``tests/cases/scan_bad``
   * - R5
     - Clearing a channel's enable mid-line and writing its coefficients either met the resampler's read on the
       single-port macro or, with the channel gated, never completed.
     - medium
     - Access only while ``STATUS.stopped`` is 1, otherwise PSLVERR and no effect. The COEF macro is clocked whenever
       an access is pending.
     - ``test=apb`` (channel stopped in mid-line, refused and accepted coefficient accesses, read-back of every
       word), case ``coef_access`` with channel 1 disabled
   * - R6
     - Nested merges in one line (A with B, C with D, then AB with CD) left labels two hops from their root on the next
       line, which needs two dependent BLOB reads per pixel.
     - medium
     - Merges of a line are logged and joined in the line gap, and every logged label is pointed at its final root.
       The plan gives the minimum line gap.
     - case ``labeler_shapes`` (binary trees, staircases, U, W), ``LabelerTest``
   * - R7
     - The macro rows did not fit the outline, and a stack of COEF macros left 40 um channels that could not carry
       110 nets each.
     - medium
     - COEF macros moved into the band beside their resamplers and ALN1 to the south row.
     - placement and global route of the floorplan with no overflow, ``make check-floorplan`` in CI
   * - R8
     - A 1.5 ns lane tree misses hold at the lane ports by about 0.24 ns at the slow corner, and the core tree's
       insertion estimate reaches 3.1 ns.
     - low
     - Lane trees kept under about 1 ns or hold padding on the lane inputs. The core clock pin sits at the middle of
       the north edge.
     - sign-off hold on the lane ports at every corner, ``make check-clocks`` (lane trees 0.51 to 0.53 ns at their port
       registers in run R2)
   * - S1
     - A run that touches two roots in mid-line (R into S) and later a label whose one hop gives R adds that pixel to
       R's dead entry, and its record misses the pixel.
     - high
     - Parent links are frozen within a line. Runs accumulate into the line-start root and touching pairs are only
       logged. The gap pass joins them with full finds and adds each loser's entry once.
     - case ``labeler_shapes`` (the exact geometry, twice), ``LabelerTest``
   * - S2
     - With line syncs stopped, a cleared enable never became active, so the channel could not be stopped and every
       coefficient access failed.
     - medium
     - Staged fields are copied in every cycle while the deskew hunts, and the line timeout abandons an unfinished
       line.
     - ``test=apb`` (the channel is stopped in the last line, so the stop completes only with the lanes idle)
   * - S3
     - A particle on the last line of a scan was never closed, and the next scan's first line joined it to a new
       particle through the stored labels.
     - medium
     - On a line timeout the labeler closes every open particle and treats the stored labels as background.
     - cases ``timeout_last_line`` and ``timeout_emission`` (the timeout while records wait for ``rec_ready``)
   * - S4
     - After a short line the labeler read labels of the line before at the columns that the short line never wrote,
       and joined a new particle to a freed label.
     - medium
     - The labeler keeps the pixel count of the last line and reads columns beyond it as background.
     - case ``short_line``
   * - S5
     - Delay 511 at pitch 0.875 on all channels: the output backlog held the macro read, and the next write hit the
       address still to be read.
     - medium
     - A 2-entry FIFO after the macro's pin register lets reads keep pace with writes during backlog.
     - case ``pitch_low`` (delay 511, pitch 0.875, +200 ppm)
   * - G1
     - A gate's clock pin is early by the branch below it, so its enable has less than a period, and timing before
       the tree uses ideal clocks and cannot see the loss.
     - high
     - Budget given in the plan. The layout moves each gate among its registers, the repair after the tree times the
       gates with propagated clocks, and sign-off times every enable. ``make report-gates`` lists each gate's enable
       slack and branch delay.
     - run C4: worst enable setup 1.454 ns at the slow corner over all 300 gates (labeler gates 2.157 ns and more),
       branch 0.40 to 0.51 ns; sign-off slack in M4
   * - G2
     - Hold at a gate's enable at the fast corner.
     - none
     - None needed: the branch delay is margin.
     - run C4: worst enable hold 0.327 ns at the fast corner
   * - G3
     - Scan shift: every gate must pass the clock, and chains run through gated and free flops side by side, so shift
       hold depends on skew between branches.
     - medium
     - Every test enable is ``scan_en``. Sign-off and the flow time the ``shift`` mode at both corners.
     - ``make scan-sim`` and ``scan-sim-routed`` (12 chains, 4 seeds) and shift-mode hold in M4. The placed netlist
       with the test enable of ``u_labeler.g_log[5]``'s gate tied low failed on chains 4 and 5 with every seed (a
       probe, not kept).
   * - G4
     - Reset of one domain with a gate closed.
     - none
     - None needed: the gated flops keep their asynchronous reset, and every enable comes from flops held in reset.
     - ``test=reset_alone``, ``test=reset_together``, ``make xcheck``
   * - G5
     - An APB write or a lane soft reset in the cycle a gate opens.
     - none
     - None needed: no APB register and no lane reset reaches the new enables.
     - ``test=apb``, ``test=lane_errors``
   * - G6
     - The merge loop with a gated code written and read back in the next cycle.
     - none
     - None needed: a code written in one cycle opens its gate for that cycle's edge.
     - ``test=backpressure`` and the merge cases, which pass on the gated RTL, and the proof of G8
   * - G7
     - The enables could miss a writer of a code, an inbox entry or a log entry, which would fail silently until
       labels leak.
     - high
     - Each gate's enable is the same signal that selects the load in its registers' next-state logic, and every
       writer of a code passes through the table's one write port.
     - ``make equivalence-previous`` (run E1)
   * - G8
     - Equivalence of RTL to netlist cannot judge an enable, because the gates are cells on both sides.
     - medium
     - The gated netlist is proved equal to the RTL of release 1.0, with each library gate read as the enable of its
       flops.
     - run E1: equivalent; the case ``equiv_previous_bad`` (take term removed from the inbox gates) gives no proof
   * - G9
     - Gates that no test opens are dead logic or holes in the tests.
     - medium
     - A counter bound to every gate counts its enabled edges in each bench run.
     - run C2: 299 of 300 gates open; inbox entry 23 never does, which is listed as open
   * - G10
     - An unknown latch or enable after reset would make gated clocks unknown.
     - medium
     - None beyond the checks that exist.
     - ``make xcheck`` on RTL and netlist; run C2 saw no unknown enable at any clock edge in 12 four-state runs
   * - G11
     - A gated register fed by a free one could load a cycle early in RTL simulation.
     - medium
     - None needed: the cell model drives the gated clock through a latch and a plain AND, with no non-blocking
       assignment.
     - bench on RTL in two simulators (M4, C2), gate-level bench on the netlist (M4), run E1
   * - G12
     - Skew between gated and free branches depends on how the tree builder balances them.
     - medium
     - Gates whose registers spread over more than 600 um stay where placed, which took clk_core skew from 0.50 to
       0.38 ns.
     - runs C1, C3 and C4 (0.377 ns), ``make check-clocks``
   * - G13
     - A gate-placing step that finds no gate would pass in silence.
     - medium
     - The step finds gates by their cell, stops if there are none, and logs how many it moved.
     - runs C3 and C4: 291 of 300 moved, 9 spread gates kept
   * - G14
     - The power estimate was 53.8 mW, not 53, and the saving depends on the workload.
     - medium
     - The plan gives 53.8 mW and says the saving holds for this workload.
     - runs C1, C3, C4 and M4 (51.72 mW)
   * - G15
     - The cost of a gate per label was overstated as a third of the saving.
     - low
     - Corrected to about a fifth.
     - ``doc/plan.rst``
   * - G16
     - The clock tree and size sections still described release 1.0.
     - low
     - Both updated for 300 gates.
     - ``doc/plan.rst``
   * - G17
     - A stuck-at-1 fault on an enable cannot be detected by scan.
     - low
     - Accepted and stated in the plan.
     - none; the project runs no ATPG
   * - G18
     - Glitches on an enable.
     - none
     - None needed: the latch holds the enable while the clock is high.
     - G1 and G2
   * - K1
     - Core at a third of the lane clock with two losses in every core period, traced edge by edge.
     - none
     - None needed: each loss launches a request or waits in ``slip_pending``, and the flag is set within the bound.
     - unit bench ``slip_crossing_tb`` at ratio 1/3 (run U1); ECO bench run ``test=lane_errors``
   * - K2
     - clk_core stopped while a lane overflows, the lane clock stopped with a request out, and both stopped.
     - none
     - None needed: the request or the pending bit holds until both clocks run.
     - unit bench, stop phases (run U1)
   * - K3
     - A write of 1 to the flag in every core cycle of one handshake.
     - none
     - None needed: every loss gives a pulse after its own write edge, and a set wins over a clear.
     - unit bench, clear sweep (run U1)
   * - K4
     - A lane reset alone, and a core reset alone, in each cycle of a handshake.
     - none
     - None needed: the acknowledge is held high through a lane reset, and both synchronizers and the acknowledge reset high.
     - unit bench, reset sweeps (run U1)
   * - K5
     - The bound's derivation counted four receiving edges a phase and left out the crossing delay ``d`` (up to 4.0 ns). The worst case is ``10 Tc + 5 Tl + 5 d`` (155 ns nominal).
     - medium
     - Derivation rewritten with ``d + 3T`` a phase. The stated bound of 8 lane plus 13 core periods stays, with the condition that makes it cover the worst case.
     - ``doc/plan.rst``; worst latencies measured by the unit bench (run U1)
   * - K6
     - Three like lanes should remove a multiple of 3 gates, not 14.
     - none
     - None needed: the count is measured. Synthesis and repair built the lanes differently (5, 4 and 4 gates and one repair inverter), now stated in the plan.
     - ``make eco`` report ``eco_diff.txt`` (run E2)
   * - K7
     - Random patterns on the scan ports would make every scan flop differ from its synthesized twin.
     - none
     - None needed: the comparison reads only the D, clock and reset pins of a register, and finds 3 changed registers.
     - ``eco_diff.txt`` (run E2); sign-off equivalence of the ECO netlist (runs E2, M5)
   * - K8
     - A chain could end on a synchronizer's first stage if a new first stage took a chain end, and the core-side mapping was not given.
     - medium
     - Stages map to the stage of the same name and the acknowledge to the edge detector. The scan step orders a chain's last group so that no first stage is last, and stops otherwise.
     - chain report of run E2; sign-off crossings (runs E2, M5)
   * - K9
     - The new lane flops may sit on different leaves, so a late capture leaf could fail fast-corner hold on the synchronizer or scan hops, and the cell target allowed only two repair cells a lane.
     - medium
     - Hold measured on the routed ECO before any repair: the worst hold of every scene is that of release 1.1, and no repair cell was needed. The plan names a hold buffer as the only repair.
     - sign-off slack (runs E2, M5)
   * - K10
     - New sinks on leaves that drive lane port registers raise their insertion and cut the lane inputs' hold, and only skew was to be rechecked.
     - medium
     - Insertion and skew at the port registers and the lane inputs' hold are all measured on the ECO.
     - ``make eco-check-clocks``, sign-off clocks and slack (runs E2, M5)
   * - K11
     - The frozen check would fail on the clock trees' new sinks and on repair cells, and the toggle's crossing entry would match nothing.
     - medium
     - The table excepts the removed and added registers, which the clock trees count, and the removed gates. The ECO configuration replaces the toggle's entry with the request and acknowledge entries.
     - sign-off frozen and crossings (runs E2, M5)
   * - K12
     - Fillers are removed and placed again, so counting them would break the cell targets.
     - medium
     - Sign-off's figures leave fillers out, which a probe with one filler removed from 1.1's DEF showed (0 cells removed). The plan says so.
     - run E2 (45 added, 26 removed, 0 moved)
   * - K13
     - The routing text said every other wire is kept, while the target allows for ripped-up neighbours.
     - low
     - Text changed to keep wires where it can.
     - run E2: 164 nets rerouted, 132 of them with changed pins
   * - K14
     - The metal-only statement counted 21 spare flops, but the four removed flops a lane could be rewired.
     - low
     - Restated: 9 spare lane flops and about 30 gates.
     - ``doc/plan.rst``
   * - K15
     - "Each request gives exactly one pulse" is false when a reset cuts the request.
     - low
     - At most one, and exactly one outside resets.
     - ``doc/plan.rst``
   * - K16
     - The interface gave 44.1 ns for one lane period plus four core periods, which is 44.04 ns.
     - low
     - 44.0 ns.
     - ``doc/interface.rst``
   * - K17
     - Capture of the crossing in a test mode was not described.
     - low
     - The plan states that shift bypasses the reset synchronizers and gates the lane reset, and that there is no timed capture mode.
     - ``doc/plan.rst``; scan shift simulation of the routed ECO (runs E2, M5)
   * - V1
     - Neither document said what the chip's clock sources must do at a stop and a restart. The bench's clk_core rose in the time step of a hold's release, and Verilator dropped that edge for the flops on clk_core but not behind the channel gates (run U2). That clock kept the rules below (its low phase before the restart edge was half a period plus the stop), so the lost edge was the simulator's scheduling, not a clock shape that silicon would see. A bench of two counting flops in ``tools/repro/clock_restart`` shows it: Verilator 5.046 counts 6 edges on the flop on the clock against 7 raised, the gated flop and the team's simulator count 7.
     - high
     - Interface, Clock stops: a clock stops low after a high phase of at least half its signed-off period, its first edge after a restart comes at least half a period after the last falling edge, and no period is shorter than the signed-off one. Outside these rules behaviour is undefined and ``rst_n`` recovers. The bench's clk_core keeps the rules.
     - ``test=lane_errors`` (the draft's stop at 12 points of a line, U1's five variants, 6,144 of 6,144 pixels matched), run U2. No checker watches the bench's own clock ports, and no timed gate-level run was made (open).
   * - V2
     - A lost line-sync sample was said to leave the line's pixels in place. By the deskew rules the line starts on no lane: it sends no pixel, ``LINE_COUNT`` skips it, the other lanes set ``skew_overflow``, and the labeler joins the lines on either side.
     - high
     - Interface, Lost line sync, states exactly that (``deskew.sv``, ``pteropod.sv``, ``register_file.sv``).
     - A unit simulation of the deskew with lane 0's sync of line 3 dropped: line 3 never started, lanes 1 and 2 set ``skew_overflow``, line 4 started aligned. No bench run drops a sync sample (open).
   * - V3
     - A lane clock held in mid-line had no defined outcome: the block cannot tell a paused source from one that skipped samples, and a source that stays behind stops every later line.
     - high
     - Interface: the block assumes the 8-sample line-start alignment holds across a stop. It reports ``skew_overflow`` on the running lanes once their FIFOs fill, nothing for skipped samples, and ``line_timeout`` when the stop outlasts the timeout. A source that stays 24 samples behind starts no line.
     - ``test=lane_errors``: one lane held 4 periods in mid-line, content checked against the model; each lane held 40 periods, the other two show ``skew_overflow`` (0070, 0028, 0018) and no lane ``slip``. The longest lane stop the FIFOs absorb is not stated (open).
   * - V4
     - The clk_core stop that the buffers absorb was not quantified.
     - medium
     - Interface: at nominal clocks an interval of about 43 ns between clk_core edges loses nothing, 44.5 ns loses one sample. A loss in the blanking sets ``slip`` with every pixel exact, so ``slip`` does not name the line.
     - A unit simulation of ``lane_receiver`` over 109 phase points (43.51 ns lossless, 44.51 ns one loss). Not a whole-block bench figure; no per-line loss flag (open).
   * - V5
     - "Any ratio" of the slip bound and the legal clk_core range were unstated, and the APB wait of 2 to 12 cycles is false while clk_core is stopped.
     - medium
     - Interface: no clock faster than its signed-off period, clk_core may run slower or stop, losses flagged by ``slip``. An APB access waits through a clk_core stop (``pready`` needs the core's acknowledge).
     - ``test=lane_errors``: a write and a read of THRESHOLD across 40 APB cycles of clk_core held, ``pready`` low throughout, no error, read data equal to the write. A bridge that completes after 31 cycles failed all three checks in one simulator run; that case is not kept in ``tests/cases/``.
   * - V6
     - The scope of undefined output after a loss was too narrow: with a delay above 0 the next line's pixels are affected, and the statistics need two further 512-pixel lines.
     - low
     - Interface, Lines that lost samples, lists the affected pixels, the next line at a delay above 0, and the normalization of the next two 512-pixel lines. The shift ends at the next aligned line start.
     - ``doc/interface.rst``. No bench run combines a loss with delay 32 (open).
   * - V7
     - Resets after a stop were not covered: ``rst_n`` released while clk_core is held, and a lane reset alone in mid-line.
     - medium
     - Interface, Resets: with clk_core held the lanes leave reset first and lose samples into the pending bit, and ``slip`` is set once clk_core runs. A lane reset alone drops samples without a flag, sets ``skew_overflow`` on the other lanes, and the line times out or carries that lane's samples out of place.
     - A unit simulation (19 samples lost during 300 ns with clk_core held, one ``slip`` pulse after it ran); ``test=lane_errors`` (``rst_n`` at the first falling edge after a lossy stop, then a checked clean case); ``test=reset_alone``. A lane reset with ``LINE_TIMEOUT`` 0 is not run (open).
   * - V8
     - The release 1.2 ECO paragraph put spares on a chain, against the new rule that no chain passes a spare. Unused spares' faults are untestable, and the steps of an ECO that uses a spare were not listed.
     - medium
     - Plan: the contradiction is removed; unused spares' faults are classed as untestable in any coverage figure; the steps of a spare flop's use are listed (D, SCD, SCE to ``scan_en``, the reset net, chain order, chain report, scan shift simulation).
     - Floorplan check ``spare_chains``; ``make scan-sim-routed`` (12 chains, spares in none). No ATPG and no trial splice of a spare were run (open).
   * - V9
     - Spare flops were said to hold their reset value, but their resets are tied inactive: they power up unknown, and those on a stopped channel's gated clock stay unknown.
     - low
     - Plan, Unknown state: stated as such. No spare output drives anything, so no unknown reaches a port or a control.
     - ``make xcheck`` checks the ports on the RTL and the synthesized netlist, which hold no spares; sign-off's gate-level runs on the routed netlist, which holds them, pass. A listing of unknown registers of the routed netlist was not made.
   * - V10
     - The spares' cost in power, tree buffers, lane trees and IR drop was given at the flow's slow corner with default activity only.
     - medium
     - Measured by sign-off on the workload at the typical corner, with and without spares (run P5), and by ``make check-clocks``. A clock gate per cluster with its enable tied low was considered and not taken, because a spare flop behind it would need the gate's enable rewired before use.
     - Run P5: power, IR drop, clk_core and lane insertion and skew with and without spares.
   * - V11
     - The floorplan check let a flop sit on the wrong clock domain, a tie serve another cluster, gate inputs take any level, and clusters of one unit stack together.
     - medium
     - Four rules added: clock of the kit position, tie level of every input, ties only in their own cluster, clusters of one unit at least 100 um apart. The spare stage now aims each part at its own cells' density, which moved the two stacked pairs (18.9 and 22.7 um) to at least 120 um.
     - ``make check-floorplan``, ``make check-floorplan-bad`` (100 faults expected when written, each new rule among them; 104 since the used-spare rules of release 2.1), seven single edits of the placed DEF that the earlier check passed six of.
   * - V12
     - Figures and names in the spare section did not add up: 54,217 cells, 15,060 um2, spare names, 210 um, and no buffer or delay cell in the kits.
     - low
     - 54,207 synthesized cells (54,217 counts the SRAMs), 15,061 um2 from the LEF, naming as the spare stage writes it, distances measured on the routed layout, and a hold fix in metal by a pair of spare inverters, which is unchecked.
     - ``make report-spares`` (38 clusters, 878 cells, 132 flops, 506 gates, 240 ties); ``doc/plan.rst``.
   * - V13
     - Case 1 of the slip bound after a third-rate part and a stop.
     - none
     - The bound holds: losses collect in the pending bit during a stop and are reported after the restart.
     - ``test=lane_errors``, ``make slip-unit``
   * - V14
     - Case 3 on the core side: a clean clk_core stop in each cycle of a line end.
     - none
     - Every line-end step runs on clk_core and counts core cycles, so a clean stop freezes it.
     - ``test=lane_errors``: two stops per line at 0 to 23 cycles after column 497, every pixel compared with the model
   * - V15
     - ``rst_n`` with every clock running after a lossy stop.
     - none
     - The reset clears the flags, the statistics, the labeler's previous line and the delay lines' validity.
     - ``test=lane_errors`` (reset part), ``test=reset_alone``
   * - V16
     - Cluster counts, kit sums, tie capacity and sink counts of the spare plan.
     - none
     - They add up: 38 clusters, 638 logic cells, 132 flops, 240 ties; kits of 16 and 26 cells; the lane kit's 73 inputs fill exactly 10 ties.
     - ``make report-spares``, floorplan check ``spare_clusters`` and ``spare_inputs``
   * - W1
     - An SRAM read at 7.5 ns: the plan's 0.05 ns left before the tree did not say that it already counts the 0.225 ns of uncertainty, and a check that passes a macro lagging its registers by up to 0.1 ns would pass reads that fail.
     - medium
     - Plan, SRAM reads: the figure names the kit's slow Liberty (6.58 ns, 6.9 ns with derate) and the uncertainty. ``make check-clocks`` fails on a lag over 0.1 ns and also on any negative read, write or input hold slack, so a small lag that fails the read is caught.
     - ``make check-clocks`` at both grades on the layout of R7: the 11 clustered read ports lead their registers by 0.105 to 0.166 ns, worst read +0.139 ns at 7.5 ns; the wrong case ``clocks_bad`` fails on a lag of 0.25 ns and on a read of -0.05 ns.
   * - W2
     - The plan said the write side loses nothing, while the clustered macros are clocked one leaf buffer ahead of the tree.
     - medium
     - Plan, SRAM reads: the clustered ports' inputs lose that much setup and gain as much hold, both listed per port. Ports that only write (the delay lines' A ports) get no cluster.
     - ``make check-clocks`` at 7.5 ns on R7: worst write +0.642 ns (COEF0, unclustered), worst clustered write +0.713 ns, worst input hold at the fast corner +45 ps (COEF2). The 45 ps leaves little for a later fix in metal (open).
   * - W3
     - The core reset tree had no stated arrival or recovery, and repair may not resize it, so a slew fault would reach sign-off unmended.
     - medium
     - Plan, Core reset distribution, gives the figures. The buffers are sized by span, not by slew, and sign-off's slew check covers their pins.
     - Flow timing on the routed layout of R7: farthest register reached 4.62 ns after the edge, recovery +3.97 ns at 7.5 ns; sign-off ``slack`` (recovery, removal) and ``electrical`` (slew) at both grades, runs F13 and F14.
   * - W4
     - Reset lengths at 7.5 ns, and ``rst_n`` in shift mode, where the bypassed synchronizers take it straight to every clear.
     - low
     - The lengths hold (100 ns covers two clk_core and two clk_apb stages at either grade). The integration notes now say that ``rst_n`` and ``presetn`` must stay high while a pattern shifts. Their timing against the test clocks stays unsigned.
     - ``make scan-sim`` and ``scan-sim-routed`` shift with both resets high; no run asserts a reset during shift.
   * - W5
     - A lane at 100 MHz -200 ppm with the core at 133 MHz: buffers and skew FIFOs run nearer empty, and the held-data paths seemed unbounded.
     - low
     - Plan, Speed grades: reads follow the crossed write pointer, so running nearer empty costs nothing. The held words (buffer entries, APB address, data and read data) are bounded by ``set_max_delay 4.0`` in ``constraints/func.sdc``, each with its reason. The synchronizer MTBF is now stated in the integration notes, Synchronizers: 2.4e15 years at 8.51 ns and 1.4e11 years at 7.5 ns at the slow corner.
     - ``test=apb +case=skew_ppm`` and ``test=lane_errors`` at 7.5 ns (design_133.json) in run F13's bench check; sign-off ``crossings`` at both grades; ``make mtbf`` (run K1, bar 1,000 years at both grades, four wrong cases refused).
   * - W6
     - The slip bound of 8 lane and 13 core periods at the new ratio.
     - none
     - The worst case, 10 core, 5 lane periods and 5 crossing delays, is 145.0 ns at 7.5 ns against the bound's 177.5 ns.
     - ``make slip-unit`` (ratios of clk_core to the lane clock), ``test=lane_errors`` at 7.5 ns in F13.
   * - W7
     - The APB handshake with the core at 133 MHz.
     - none
     - Only the core-side terms shrink, so the 2 to 12 wait cycles stay valid.
     - ``test=apb +case=skew_ppm`` at 7.5 ns in F13.
   * - W8
     - The longest loss-free clk_core stop: the interface's 43 ns was measured at one phase, and a cycle model puts the worst phase at about 35 ns at 8.51 ns and 37 ns at 7.5 ns.
     - medium
     - Interface, Clk_core stops: the figure is now the worst of 40 phases at each grade, less an allowance of one period of each clock for synchronizers that resolve one edge late (43.0 and 45.0 ns measured, 24.5 and 27.5 ns after the allowance), and sources should count on no more than two lane periods. The cycle model was pessimistic: no phase of the RTL loses a sample under 43 ns.
     - ``make core-stop-sweep`` (run B2): 40 phases at 8.51 ns and 7.5 ns on the lane receiver, failing under two lane periods after the allowance; its two wrong cases (a 50 ns claim, a sweep ended at 40 ns before any loss) fail. The allowance is reasoned, not simulated, and the whole block was not swept.
   * - W9
     - The spares under the new tree, and a fix in metal that could hang a flop on an SRAM cluster's net, which runs one leaf early.
     - low
     - Plan, What a fix needs: such a fix must not use the ``sram_clock*`` and ``sram_capture_clock*`` nets. Spare power and clock figures are measured again on the new layout.
     - Floorplan check (spare rules) on R7; sign-off ``power`` at both grades in F13 and F14; ``make check-clocks``.
   * - W10
     - Throughput and latency at 7.5 ns, and the capacity lines, which run the lanes at the core period, faster than their 100 MHz limit.
     - low
     - Plan, Speed grades: 0.750 samples per cycle, 120 ns latency bound, 49-sample line gap, lanes filling 75% of cycles; the capacity lines are called a test of the datapath, not a condition the chip may set up.
     - ``test=workload`` at 7.5 ns in F13 (goals ``bench_pixel_cycles_milli`` and ``bench_blob_cycles``).
   * - W11
     - The ``pix_*`` and ``rec_*`` budgets at 7.5 ns leave less than the 3.0 ns insertion limit if counted from the pin.
     - medium
     - Sign-off counts the budgets from the mean clock arrival at the port registers. The integration notes give the port timing at the pins for each grade and say that the chip must balance its clk_core tree to the block's insertion at 133 MHz, where the outputs take about 0.4 ns more than their budgets from the pin. The plan gives 0.98 ns as the net shortening.
     - ``make check-handoff GRADE=7.5`` and ``GRADE=8.51`` (port timing at the pins); sign-off port budgets at both grades.
   * - W12
     - Text that still gave 117.5 MHz, 44.0 ns and 85% as the only figures.
     - low
     - The plan's opening and core-rate paragraph, the interface's port table and read bound now give both grades.
     - Document review.
   * - W13
     - ``LINE_TIMEOUT`` counts core cycles, so the same value times out 12% sooner in the 133 MHz grade.
     - low
     - Interface, Clocks, and plan, Speed grades, say so.
     - Document review; ``test=cases +case=timeout_last_line`` runs at 7.5 ns in F13.
   * - W14
     - The lane clocks keep their 100 MHz limit, so the pixel rate does not rise with the grade.
     - low
     - Plan, Speed grades, states what the grade gives: shorter latency in ns, a shorter line gap and more headroom per line. Raising the lane limit is left to the requirements.
     - Document review.
   * - W15
     - Hand-off views, power at the standard grade after closing at 7.5 ns, and the paths at 7.5 ns were not restated per grade.
     - low
     - Each grade has its own SDC, timing models and hand-off check. The README and the integration notes give the sign-off figures of each grade.
     - ``make handoff``, ``make check-handoff`` at both grades; runs F13 and F14.
   * - X1
     - A timeout while the last channel stops: the interface and the plan must name the same enable and the same cycle. An RTL term on the staged ``CTRL.enable`` would flag a lane stopped in mid-line after software cleared ``CTRL.enable``, where the rule says not to.
     - medium
     - The plan names the term: the registered timeout pulse ANDed with the active copy that ``STATUS[2:0]`` reads, and the spares take the deskew's OR of the active-enable outputs. The interface counts the active enable of the cycle in which the timeout is signalled.
     - ``make eco-unit`` (the flag against the enable in the timeout's cycle, falling and rising at either edge); sign-off equivalence of the ECO netlist with the patched RTL.
   * - X2
     - Row 7 of the error table read as if the channel had to be enabled over the whole interval.
     - low
     - Row 7 now says a timeout signalled in a cycle in which the active enable was nonzero.
     - Document review.
   * - X3
     - A W1C of bit 7 landing in the cycle in which the flag is set.
     - none
     - The set wins, as for every flag; the ECO edits only the set input of the flag's ``a21o``. The interface words the cycle exactly.
     - ``make eco-unit``.
   * - X4
     - The first access after ``presetn`` with clk_core slow or stopped: a bridge that raised its request over the previous access's acknowledge would complete at once with stale data.
     - none
     - The bridge raises no request until the previous acknowledge has fallen, and its acknowledge synchronizer is not cleared by ``presetn`` (assertion in ``rtl/apb_bridge.sv``).
     - ``make eco-case`` (ID read in the first access after ``rst_n``, ``presetn`` and both; ``presetn`` swept over the core's copy of a write).
   * - X5
     - A scan stopped in mid-line keeps its active enable until the timeout ends the line, so that timeout sets the flag, while the interface promised a clear flag for any stopped scan.
     - medium
     - The interface separates a scan stopped between lines (copied at once, flag clear, last particles still sent) from one stopped in mid-line (flag set by that timeout).
     - ``make eco-case`` (scan stopped before its timeout with open particles; stop staged in mid-line).
   * - X6
     - Whether the copy that a timeout makes by ending the line counts for that timeout's own flag was not stated.
     - medium
     - The interface states that the copy comes after the cycle in which the timeout is signalled, so the enables in force before it count.
     - ``make eco-case`` (stop staged in mid-line); ``make eco-unit``.
   * - X7
     - An aligned line start in the expiry cycle.
     - low
     - The interface and the plan state that the start takes precedence: the timer restarts and no timeout is signalled.
     - Document review; the RTL's expiry term excludes a start.
   * - X8
     - The timer's start after ``rst_n`` and the time of the first flag after an enable were not stated.
     - low
     - The timer counts from the release of the core reset. The first flag comes 1 to ``16 * LINE_TIMEOUT`` cycles after the active enable rises.
     - ``make eco-case`` (three timeouts with the channels stopped after ``rst_n``, then the lanes silent with the channels enabled).
   * - X9
     - The spare wires at 7.5 ns: two long x1-driven nets (timeout and enables) with no buffer or resize allowed, and no timing figure in the plan.
     - medium
     - Spares are chosen by estimated wire (``delay2`` for the timeout gates, 1,227 against 1,350 um). The record gives the slack through every used spare at both grades and sign-off's slew and load checks.
     - ``make eco-timing`` at both grades; sign-off ``slack`` and ``electrical`` of both ECO configurations.
   * - X10
     - The read data pins moved inside the read multiplexer's cone could lengthen the coefficient read path.
     - low
     - The record gives the setup slack through each spare, which includes the coefficient read.
     - ``make eco-timing GRADE=7.5``.
   * - X11
     - Antennas on long new wires with no diode allowed, and no fallback stated.
     - medium
     - The router cures antennas with bridges only. The plan states that an unbridgeable net would end the metal-only route. Fill is cleared on Metal5 too.
     - Sign-off ``antenna`` (0) and DRC of both ECO configurations.
   * - X12
     - Pins deep in the read multiplexer's cone matched on patterns only, and a wrong match would be found after routing.
     - medium
     - A gate whose pin moves must drive no other register; every match is confirmed on a second set of patterns; the edited netlist is proved equal to the patched RTL before routing.
     - ``eco_spares.equivalent`` in ``make eco``; ``make eco-equivalence-previous`` (exactly three registers differ from release 2.0).
   * - X13
     - The derivation of the 40 rerouted nets did not add up.
     - low
     - The plan gives its parts: 13 nets that change, up to 13 neighbours and 14 antenna bridges.
     - Sign-off ``goals``.
   * - X14
     - The masks that change were not listed, and the claim of no dead gate rested on unnamed nets.
     - low
     - The record lists the GDS layers that differ. The plan names the three old nets, each still loaded.
     - ``make eco-masks`` (no base layer differs); sign-off ``frozen`` ``base_layers``.
   * - X15
     - The ID's read data crossing to clk_apb.
     - none
     - The spares sit before the ``read_data`` registers, so the held-data crossing does not change.
     - Sign-off ``crossings``.
   * - X16
     - Older text: the deskew's line timeout, the lane stop paragraph and the revision 1 paragraph.
     - low
     - Each now states the revision 2 rule or its own case.
     - Document review.
   * - C1
     - The outline was bounded above only, and the compact part's utilization was not stated, so a die well inside the slot or a layout far denser than planned would have passed.
     - high
     - The locked limits bound ``die_area_um2`` from below as well (at least 3,070,000 um2, which among the dies that fit the slot only the 322-row die of 3,074,406 um2 meets). The plan derives the placement utilization and the column densities, and the floorplan check holds them.
     - Sign-off ``goals`` (``die_width_um``, ``die_height_um``, ``die_area_um2``); ``make check-floorplan`` and its wrong case. F19: ``goals`` pass, die 2,479.68 x 1,239.84 um and 3,074,406 um2. ``make check-floorplan`` on L13 (K2): passes, utilization 68.48%, columns 0.54 to 0.63, and its wrong case fails as it must.
   * - C2
     - The new bench lock stops sign-off at commits before the fold: ``make signoff RELEASE=1`` at 711dfcd compares that commit's ``tb/`` with the lock, which holds release 2.1's benches.
     - medium
     - None in the lock. Release 2.1 was signed off against the lock of its time (M11, F17, F18), and its layouts rebuild from its commit. The README's release table says so.
     - The README's release table. The table keeps the note beside release 3.0's row.
   * - C3
     - The hand-off SDCs left the clocks ideal by default, so a chip that read them alone would time the block's ports without its clock trees.
     - medium
     - The hand-off SDC states ``set_propagated_clock`` itself and keeps the port delays counted from the reference pins. Release 2.1's notes get an erratum.
     - ``make check-handoff`` reading the SDC alone, at ``GRADE=8.51`` and ``GRADE=7.5``. K2: passes at both grades, each SDC read alone propagates all 5 clocks and gives sign-off's port slacks within 0.0 ps. ``make check-handoff-bad`` refuses the SDC with ideal clocks (``sdc:func:ideal``).
   * - C4
     - Moving CI to the compact part would have dropped today's unit-level checks.
     - medium
     - CI keeps every item that still applies (the model's unit tests, the slip crossing's unit bench, the clk_core stop sweep) and adds the compact part's.
     - ``.ci/run`` on a clean clone. C5: passes in 6 min 51 s, with the unit tests, the unit benches and their wrong cases among its steps.
   * - Y1
     - Macro rows and channels in the 2,459.52 x 1,217.16 um core. North row: ALN0 402.61 um, the pin window 645.23 um, BLOB0 685.49 um, a channel of 40.27 um and BLOB1 685.49 um, with 0.43 um left. South row: ALN1, ALN2 and LBL of 402.61 um with gaps of 188.27, 188.27 and 189.23 um, then BLOB2, with 0.43 um left. Height: two macro rows of 219.77 um, the band of 774.37 um and 3.25 um above the north row. Band: three COEF macros of 64.36 um, 78.85 um under COEF2, 290.96 um between COEF2 and COEF1, 41.48 um back to back and 170.00 um up to the north row.
     - none
     - None needed. Both rows and the band add up exactly to the core, every pair of macros keeps at least 40.27 um, and the COEF macros end at x = 1,034.56 um, 23.36 um west of BLOB0 and 170 um below it.
     - The macro stage's channel check; ``make check-floorplan`` (keep-outs, channels, rows and orientation). K2 on L13: passes (10 macros at their places, channels at least 40 um), with the macro places that L1 to L9 moved.
   * - Y2
     - Pins against their windows at two tracks (0.96 um on Metal2, 0.84 um on Metal3). North: 92 pins need 88.3 um of the 605.23 um window, and the APB's 90 get a region of 590.23 um. West: 14 pins a lane need 11.8 um of a 50 um group. East: 92 pins need 77.3 um of 734.37 um (26 pixel pins in 320.47 um, 66 record pins in 393.90 um). South: at most 10 pins, 9.6 um of a 148.27 um gap.
     - none
     - None needed. The fullest window, a lane group, uses 24% of its length. clk_core stands at x = 1,037.92 um, 201.92 um from the middle line and in the half of the window nearest it.
     - The pin stage's check for unplaced ports; ``make check-floorplan`` (pins: edges, north window, middle third of the west edge, south gaps). K2 on L13: passes, 252 signal pins on their edges, and ``clk_core`` stands at x = 1,037.76 um.
   * - Y3
     - The COEF read at 7.5 ns from the macros' new places. Each COEF keeps its pin side towards its resampler, in a channel of 170 um (resampler 0) or 291 um (the channel of resamplers 1 and 2). Its 64 ``A_DOUT`` pins spread over 763 um of the edge and the 36 tap bits over its western 449 um (x = 260.7 to 709.2 um). The kit's slow arc from ``A_CLK`` is 5.15 to 5.47 ns (5.41 to 5.74 ns derated) and rises by about 2.3 ns/pF, up to the pin's limit of 0.064 pF. A capture register at the taps' middle, 225 um from the farthest tap pin, adds about 39 fF (0.09 ns) and 9 ps of wire. ALN2 now lies wholly under COEF2, so its read data reaches resampler 2 round COEF2's east end in about 950 um (about 800 um in the standard part).
     - none
     - None needed. The COEF reads kept 0.86 ns in run R7, and about 0.75 ns remain with a capture register at the taps. The ALN2 route runs between registers through the delay line's 2-entry FIFO, about 0.4 ns of buffered wire. A ``DOUT`` wire of more than about 350 um would pass the pin's load limit, and repair buffers it.
     - ``make check-clocks GRADE=7.5`` (COEF reads, writes and input hold, where R7 left +45 ps at COEF2's address); ``signoff run signoff/pteropod_compact_133.toml`` (``slack``, ``electrical``). K2 at 7.5 ns: COEF reads +0.697, +1.438 and +0.514 ns, input hold at least +0.069 ns. F20: ``slack`` and ``electrical`` pass, setup +0.102 ns.
   * - Y4
     - Hold at the lane ports at the fast corner. The minimum input delay is 1.0 ns against the lane clock at its pin, so the tree's insertion at the port registers comes off it. By the first review's estimate (R8) a 1.5 ns tree misses by 0.24 ns, so hold fails above about 1.26 ns of insertion. The standard part's lane trees reach their port registers in 0.549 ns (R7), and took 0.780 ns on the first layout with spares (P5).
     - none
     - None needed. Each lane keeps its pins, pitch and tree beside them, in a west column now 240 um wide instead of 200 um, so insertion should stay at 0.55 to 0.8 ns and leave 0.45 to 0.7 ns to the point where hold fails. Hold padding on the lane inputs remains the remedy if a tree grows.
     - Sign-off ``slack`` (hold at the fast and slow corners) of both compact configurations; ``make check-clocks GRADE=7.5`` (lane insertion and skew at the port registers against 1.5 and 0.5 ns). F19: hold +0.042 ns, F20: +0.042 ns. K2: lane insertion 0.588 ns and skew 0.073 ns at the worst lane.
   * - Y5
     - Gray pointer buses against 4.0 ns from launch to the first synchronizer and 1.0 ns of bit skew. R7 measured 0.481 and 0.067 ns, and the worst layout so far 0.630 and 0.224 ns (R5). Launch and synchronizer flops stay together in the lane column beside the pins.
     - none
     - None needed. Even 400 um between launch and synchronizer adds about 0.2 ns, which leaves more than 3 ns and 0.7 ns.
     - ``make check-gray GRADE=7.5``; sign-off ``crossings`` and ``constrained`` (the ``set_max_delay 4.0`` bounds) of both compact configurations. K2 at 7.5 ns: worst bus 0.536 ns, worst bit skew 0.105 ns. F19 and F20: ``crossings`` and ``constrained`` pass.
   * - Y6
     - Static IR drop with the chip's TopMetal2 straps every 350 um. The plan scales the drop with the square of the longest span, 277 against 175 um, but the standard part's worst spans were already ends fed from one side: 251 um of VSS strap below its first row (y = 262.5 um, core from 11.34 um) and 254 um of VDD above its last (1,137.5 um, core to 1,391.04 um). In the compact part VDD is at most 175 um from a feed point (91 um at the top), and VSS ends in 251 um (south) and 266 um (north). The 13.6 um offset and 75.6 um pitch give 33 VDD straps but only 32 VSS straps (a 33rd would stand at x = 2,480.68 um), so 132 VDD and 96 VSS feed points against 148 and 149. At 57.31 mW (47.8 mA) each VSS strap carries 1.23 uA/um, and TopMetal1 (0.021 ohm/sq, 2.2 um) has 9.5 mohm/um, so the north end drops 0.41 mV on the strap (0.035%) against 0.28 mV for the standard part's south end.
     - low
     - The plan's derivation compares like spans and gives 32 VSS straps and 96 feed points. We expect about 0.1 to 0.15% on each rail, well under the plan's 0.25% and 0.4% and the 3% limit. A slot whose VSS straps fall at the worst phase (a row just above y = 190 um) would leave a 339 um end and about 0.67 mV on the strap, still far inside. The integration notes give the compact part's strap rows and measured drop, so that the chip knows its own share.
     - ``signoff run signoff/pteropod_compact_133.toml`` and ``signoff/pteropod_compact.toml`` (``power``, ``ir``). F19: 0.081% on VDD and 0.103% on VSS at 53.17 mW, F20: 0.090% and 0.111% at 56.73 mW.
   * - Y7
     - The IR check's feed points stand in ``signoff/pteropod_common.toml`` and were generated from the standard part's DEF. A compact configuration that includes that file would feed 16 of its 148 VDD points and 53 of its 149 VSS points where the compact die has no strap (x up to 2,783 um, and the VSS row at y = 1,312.5 um), and none at the compact part's own. ``flow/compact.json`` gives the chip's strap pitch and first rows, but no script reads them, and ``scripts/power_sources.py`` keeps its own copy (a quarter and three quarters of the pitch).
     - medium
     - The feed points move from the common file to each part's own configuration. The compact part's are generated from its routed DEF by ``scripts/power_sources.py`` (132 VDD and 96 VSS points expected), which takes the pitch and first rows from the layout description where one is given, so the two copies cannot differ.
     - ``signoff run signoff/pteropod_compact_133.toml`` and ``signoff/pteropod_compact.toml`` (``power``, ``ir``); the generator's comment lines (rows and point counts) in each configuration. F19 and F20: ``ir`` feeds VDD at 132 and VSS at 96 points. They stand in ``signoff/pteropod_common.toml``, which only the compact configurations now include.
   * - Y8
     - The labeler's merge loop against the BLOB and LBL places. BLOB0 and BLOB1 face south at y = 1,005.48 um, BLOB2 and LBL face north at y = 231.11 um, 774.37 um apart (936.91 um in the standard part). LBL's read data (x = 1,194 to 1,592 um) reaches BLOB0's read address (x = 1,370 to 1,397 um) in 774 to 996 um of wire along the axes (937 to 1,247 um before). The merge logic under BLOB0 reaches BLOB2's read address in about 1,420 um (about 1,590 um before), and the read addresses of BLOB0 and BLOB1 stay 725.8 um apart. Each field's add can sit by its own macro, so only the label and the run's values travel.
     - none
     - None needed. Each distance of the loop shrinks by 160 to 250 um or stays, and the longest, about 1.4 mm, is about 0.6 ns of buffered wire (an estimate at 0.4 ns/mm) in a 7.5 ns cycle. The standard part met 7.5 ns with these paths off its worst list (R7). The loop's two cycles and its forwarding are set by the RTL and do not change.
     - ``signoff run signoff/pteropod_compact_133.toml`` (``slack``, ``gatesim``); ``make check-clocks GRADE=7.5`` (BLOB and LBL reads, writes and input hold). K2 at 7.5 ns: BLOB reads at least +0.084 ns (BLOB0 port A), LBL reads +0.318 ns, writes and input hold pass. F20: ``slack`` (+0.102 ns, the BLOB0 port A read) and ``gatesim`` pass.
   * - Y9
     - Pixel latency from the elastic-buffer read to ``pix_*``. Of the plan's 14 stages, two carry the pixel to the east edge. The fusion sits in the third column (x = 994 to 1,486 um) and the pixel pins at x = 2,479.68 um between y = 665 and 985 um, about 1,000 to 1,500 um away (1,100 to 1,700 um in the standard part). The output budget leaves 7.5 - 4.3 - 0.225 = 2.975 ns from the port registers to the pins.
     - none
     - None needed. The layout changes no cycle, so the bound keeps its 2 cycles of margin (105 of 120 ns at 7.5 ns). Each transport stage carries at most about 750 um, about 0.3 ns of buffered wire.
     - The testbench's latency check on every pixel (``test=workload`` and every case at 7.5 ns); sign-off ``slack`` and ``clocks`` (port budgets from the port registers) of both compact configurations. T3 and F20: every bench run passes at 7.5 ns. F19 and F20: ``slack`` and ``clocks`` pass.
   * - Y10
     - The third column and the COEF end blockages. The partial blockages round the COEF east ends (15%, 150 um on either side, 60 um past the macros) were set when the ends stood at x = 994 um and the normalizers and fusion lay east of them. With the ends at x = 1,034.56 um the two regions (x = 884.56 to 1,184.56 um) put 76,580 um2 of the third column's 408,660 um2 of free area under 15%. At the placer's 0.64 the column then holds at most 0.64 x 332,080 + 0.15 x 76,580 = 224,000 um2, 55% of its free area, while the plan puts 78% (about 319,000 um2) there. About 95,000 um2, some 30% of that logic, must move into the second and fourth columns. The floorplan check's bound of 72% of the free area cannot be reached in that column while the placer keeps its own target, so it does not watch what the plan says it watches.
     - medium
     - Keep the blockages (row Y11). The plan's column table gives each column's capacity at 0.64 with the partial blockages at their own density (about 202,700, 224,600, 224,000, 262,600 and 236,500 um2 from west to east, 1.150 mm2 in all against 1.104 mm2 placed with the spares) and expects the labeler's merge logic under the east half of BLOB0 and in the fourth column. The column rule in ``flow/compact.json`` and in the floorplan check is set against that capacity instead of the free area (for example at most 1.05 times it), with a wrong case that packs the third column.
     - ``make check-floorplan`` (column rule) and its wrong case; global-route overflow of the placed design in CI; ``signoff run signoff/pteropod_compact_133.toml`` (``slack``). K2 on L13: columns 0.54, 0.57, 0.48, 0.62 and 0.63, still against 0.72 of the free area. The placed design's global route has no overflow (L13), and sign-off's setup at 7.5 ns is +0.102 ns (F20).
   * - Y11
     - The register file's pocket and the turn at COEF0's north-east corner. The register file and the APB bridge (about 106,300 um2 placed) sit under the north pin window, in a pocket of 625.23 x 233.02 um between the halos of ALN0 and BLOB0 (145,690 um2). They fill 73% of it against 48% of the standard part's 950 um pocket, and at 0.64 about 13,100 um2 spill into resampler 0's channel (6,700 um2 at 0.45 before). Run P4 found that 184 of the 285 nets at that turn were the register file's, and that a TopMetal1 strap's via stacks took a third of the first free column east of the COEF ends. In the compact part a VSS strap stands at x = 1,044.28 um on the edge of the COEF halo (1,044.56 um), and the turn region of the COEF0 and COEF1 stack ends 100 um below BLOB0's halo (141.6 um in the standard part).
     - medium
     - None in ``flow/compact.json`` before the first global route, since P4's cause is present again and the blockages keep their P4 form. The global route of the placed design must show no overflow between x = 1,035 and 1,185 um and y = 740 and 1,000 um. If it does, the turn region of the COEF0 and COEF1 stack is carried north to BLOB0's halo (160 um above COEF0) before any other change.
     - Global-route overflow of the placed design in CI and of the route stage; ``make check-floorplan`` (congestion); ``signoff run signoff/pteropod_compact_133.toml`` (``routing``). L4 showed the overflow at x = 1,044 um, and the pair's turn blockage was extended to the north row's halo (L5). L13: no overflow. F19 and F20: ``routing`` passes.
   * - Y12
     - ALN2 under COEF2. ALN2 (x = 600.96 to 1,003.57 um) now lies wholly under COEF2 (250.08 to 1,034.56 um), where 117.8 um of it stood east of COEF2's end in the standard part. Both its ports reach the band only along the 58.85 um clear strip and round COEF2's ends. The turn region of COEF2 comes down to 8.85 um above ALN2's halo over the east 119 um of its pin edge (31.5 um in the standard part), where 5 of its 16 read data bits leave.
     - none
     - None needed. The strip has about 140 tracks on each horizontal layer (Metal3 and Metal5) for about 60 nets of ALN2's ports and delay line 2's own wiring. Two full rows over the halo and 15% of the 50 um above them hold those five capture registers and their leaf buffer. A register moved 120 um west along the strip adds about 21 fF and 0.05 ns to the read of this 512x16 macro. Its arc is about 0.2 ns shorter than the blob stores', whose reads kept 0.139 ns in R7.
     - Global-route overflow of the placed design; ``make check-clocks GRADE=7.5`` (ALN2's read). L8 found resampler 2 south-east of COEF2, and COEF2 was turned to face the delay lines (L9). K2 at 7.5 ns: ALN2's read +0.242 ns.
   * - Y13
     - Spare clusters' reach (20 cells of the unit within 30 um) and spread (100 um between a unit's clusters). A cluster stands 30 um clear of every macro and clear of every blockage. The narrowest place left is the strip over ALN2, 18.85 um high (y = 261.11 to 279.96 um) and 293.6 um long between the partial blockages (x = 590.96 to 884.56 um), which takes a two-row cluster (7.56 um) of the logic kit (about 48 um long). The lane kit (about 110 um long) fits in the lane column, 210 um wide beside the COEF macros. At 0.64 a 30 um circle (2,827 um2) holds about 1.4 times as many of its unit's cells as at 0.45. The labeler's 12 clusters at 110 um need about 126,000 um2 against about 630,000 um2 of labeler.
     - none
     - None needed. Every unit keeps room for its clusters, and the denser placement helps the 20-cell rule.
     - ``make check-floorplan`` (``spare_clusters``, ``spare_spread``); the spare stage's second trial (24 cells within 30 um). K2 on L13: passes, 38 clusters beside their units, the closest two of a unit 139.9 um apart. L8 had left a normalizer 2 cluster in the south row's gap.
   * - Y14
     - clk_core insertion. The plan says the longest span from the pin to a corner falls from about 1,900 to 1,480 um. The pin stands 1,431.68 um west of the core's east edge in both parts, because BLOB0, its channel and BLOB1 are placed from that edge, and it is now 201.92 um west of the middle line instead of 39.50 um. The farthest corner (south-east) is 1,887 um away in a straight line and 2,660 um along the axes, against 1,996 and 2,823 um, about 6% closer, and the trunk to the die centre grows from 741 to 822 um.
     - low
     - The plan gives these spans and expects insertion near R7's 1.88 ns less a few percent, still far under 3.0 ns. Skew is the figure to watch, because R7 left 43 ps under the 0.6 ns limit with the read clusters' lead counted.
     - ``make check-clocks GRADE=7.5`` and ``GRADE=8.51``; sign-off ``clocks`` of both compact configurations. K2 at both grades: insertion 1.852 ns, skew 0.504 ns. F19 and F20: ``clocks`` passes.
   * - Y15
     - The west column for the lanes and the deskew. The plan says that at 200 um its 178,000 um2 would hold their 0.113 mm2 at 63%, but those are the figures of the 240 um column over the band (230 x 774.37 um). At 200 um it would have 147,100 um2 and be 77% full. The partial blockage west of COEF2 puts 16,436 um2 of the column under 30%, so at 0.64 the column holds about 105,500 um2 against 119,300 um2 of lanes, deskew and their five spare clusters, and about 14,000 um2 of the deskew spills east between the COEF macros (about 43,000 um2 at 0.45 in the standard part's 200 um column).
     - low
     - The plan's sentence gives both widths and the expected spill. No layout change is needed, since the 240 um column already cuts the spill to a third.
     - ``make check-floorplan`` (first column); ``make check-gray GRADE=7.5``. K2 on L13: the first column, 250 um wide since L3, reads 0.54, and ``make check-gray GRADE=7.5`` passes.
   * - Y16
     - Placement utilization. The plan derives 68.4% from 1.089 mm2 of placed cells, which leaves out the spare clusters' 15,061 um2 that placement also holds (0.5 point, so 68.8%), and ``flow/compact.json`` holds 0.68 +/- 0.015 where the plan says 68.4% +/- 1.5%.
     - low
     - The plan and ``flow/compact.json`` agree on 68.8% with the spares (``utilization.placed`` 0.688) and keep the tolerance of 1.5 points.
     - ``make check-floorplan`` (utilization) on the placed design. K2 on L13: 68.48%, within 0.684 +/- 0.015 of ``flow/compact.json``, which keeps 0.684 and not the row's 0.688.
   * - M1
     - Pitch 0.875 in the 8.51 ns grade. A 512-pixel line needs about 450 samples, 530 cycles with one sample of blanking. When a run record and a move shared one update slot every other cycle, a line of 256 one-pixel runs left about 8 of its 265 slots for the 32 moves of the line before. The bank waited about 48 cycles at the next line end, the inbox reached 12 and the lockstep was held, so delays above about 480 overran.
     - high
     - The update issues once per cycle, reads on port B and writes on port A, and forwards the last three results. A move reads its loser ahead and issues its update in any cycle without a run record, so a line of 256 runs leaves about 270 cycles for its 32 moves.
     - Case ``merge_dense_0875`` (pitch 0.875, delay 511, one sample of blanking, many runs and 32 pairs in every line) at both grades in ``make gap-merge`` and the sign-off bench.
   * - M2
     - A one-sample line after a line with 32 joins. The end of the short line waited for about 31 moves before it could load the bank, while the next line's pixels reached the inbox, so the lockstep was held for about 45 cycles and delays above about 475 overran.
     - high
     - A line without joins leaves the bank to its moves, waits only for its own run records and translates nothing, and the emitter reads no label of the bank while moves are left. A line with joins after a line with many joins still waits at its end, and the plan states the bound (about ``4 n + 8`` cycles after the load). A line of a few samples right after a full line is limited by the line ends' own stops, with or without joins (the plan's short-line limit).
     - Case ``merge_short_after`` (empty lines of 20 to 22 samples after 32 joins) at both grades in ``make gap-merge`` and the sign-off bench; ``make short-line-stall`` (lines of 1 to 3 samples) fails as a listed miss.
   * - M3
     - A timeout in a line with joins. If the line's table were not moved before the timeout closed every label, a joined particle would leave as two records.
     - medium
     - None in the RTL. A timeout that ends a line ends it like a line sync, so the line's joins are loaded into the bank, and the timeout's two line steps wait until every move is done. The plan states both.
     - Reading of the RTL. No case times out a line while its moves are pending, which is listed as open.
   * - M4
     - The ``merge_overflow`` rule was ambiguous between logged pairs and table entries, and records differ between the two readings when pairs join labels already in one class.
     - medium
     - The plan states that the log counts logged pairs, whether they join or not, drops the 33rd and later pairs of a line and flags each in the next cycle. The union table has an entry per join, so it never holds more than the log.
     - Cases ``merge_overflow`` and ``merge_repeat`` (the model counts pairs the same way).
   * - M5
     - The BLOB port schedule was not given, so the emitter's reads and the record reads of the sizer could not be checked against the moves.
     - medium
     - The plan gives a table of port A and port B users and their order. Port A only writes (update results, then marks), and port B only reads (the update's read, then a move's read ahead, then the emitter).
     - Assertions ``labeler_port_a_single``, ``labeler_port_b_single``, ``labeler_blob0_ports`` and ``labeler_blob12_ports`` in every bench run; sign-off figure ``bench_blob_cycles``.
   * - M6
     - Capacity lines with the lanes at the core period leave almost no idle cycle, so a fixed stop at each line end could build up in the inbox.
     - medium
     - None. The capacity lines of ``test=workload`` hold no joins and keep 1.000 cycles per pixel. A capacity line with 256 runs and 32 joins was not run.
     - ``test=workload`` (``bench_pixel_cycles_milli`` 1000 at both grades).
   * - M7
     - The stop at a line end and the inbox's size were not derived.
     - low
     - The plan names the stop (the six pipeline stages, the last update and the bank load) and the figures of run T8 (a pixel waited at most 5 cycles, the inbox held at most 5 pixels, the lockstep was never held).
     - Run T8.
   * - M8
     - LBL labels of a line read before the bank was loaded would take an old root.
     - low
     - None in the RTL. A line's pixels leave the inbox only when the line end before it has loaded the bank, and the plan states it.
     - Reading of the RTL (the inbox releases the next line only when the gap state is idle again).
   * - M9
     - A freed loser reallocated as a new label would keep its old word (parent and columns).
     - low
     - None in the RTL. A new label's first update starts from an empty entry with its own parent, and the plan states it.
     - Reading of the RTL (the first update of a new label adds to an empty entry).
   * - M10
     - The union table and bank entries have no valid bit, so starting empty needs a rule.
     - low
     - The table and the bank count their used entries, and only entries below the count are looked up or moved. The plan states it.
     - Assertion ``labeler_join_roots``; every case with joins.
   * - M11
     - Stale text: the size section's 32-pair log, moves that add column fields, lines without pixels.
     - low
     - The plan says that moves add area and sums and widen the column span, that a line end without pixels steps the codes, and the size section names the union table and the bank.
     - Document review.
   * - M12
     - Delay 511 at a line start has no margin, and the trail reads as 513 positions with the FIFO.
     - low
     - None. The rule and the delay line are those of release 3.0.
     - Cases ``delay_edges`` (511) and ``merge_every_line`` (delay 511, one sample of blanking).
   * - M13
     - Pair spacing. A pair needs background above its pixel and a run start above and to its right, so pairs are two cycles apart and a lookup always sees the previous join.
     - none
     - None needed.
     - Assertion ``labeler_pair_spacing``.
   * - M14
     - A loser's root losing later in the line: (5, 9), then (3, 5), then (7, 9). Each pair makes at most one loser, and the renaming keeps every root current.
     - none
     - None needed.
     - Assertion ``labeler_join_roots``; case ``merge_log``.
   * - M15
     - Both labels already in one class, and a label that lost earlier and is later a run label. No entry is taken for the first, and the second looks up its winner.
     - none
     - None needed.
     - Cases ``merge_repeat`` and ``labeler_shapes``.
   * - M16
     - A join with a label allocated in the same line. The new label is the lowest free one, the older root loses, and its records move into the new label.
     - none
     - None needed.
     - Case ``labeler_shapes``.
   * - M17
     - Freeing while the bank names the label. A loser closes after the next line with its move done and is freed, and the next load drops it from the bank before it can be allocated again.
     - none
     - None needed.
     - Case ``merge_every_line``.
   * - M18
     - Record content and order. Saturating sums and the column span combine in any order, and particles close at the same line ends as before.
     - none
     - None needed.
     - Every case's record check.
   * - M19
     - Move budgets at pitch 1.0 and 2.0 in both grades, with 256 runs in a line, leave far more cycles than 32 moves need.
     - none
     - None needed.
     - Cases ``merge_every_line`` and ``gap_merge_511``.
   * - M20
     - Speed grade figures (0.750 samples per cycle, 120 ns latency bound, the timeout 12% sooner) and a delay change between lines at equal pitches.
     - none
     - None needed.
     - Case ``delay_change``; ``test=workload`` at 7.5 ns.
   * - N1
     - A move counted as done at its mark, one to two cycles before its root's update was written. A bank load, the emitter or a deferred timeout could then read the root's old word, and the root's record would miss the loser's totals with no flag.
     - high
     - A move is done only once its root's update is written, and a load also waits until the line's own run records are written. No label of the bank is emitted while moves are left.
     - Assertion ``labeler_emit_after_moves`` in every bench run; cases ``merge_every_line``, ``merge_dense_0875`` and ``merge_short_after``. A case in which the root loses again in the short line that follows was not written.
   * - N2
     - The emitter waited for every move, so a particle that closed at a line end with 32 joins left 134 to 200 cycles late, and the sizer idled for that long in every line.
     - high
     - The emitter waits for moves only from the second line step after the bank's load, since the bank's labels were touched in the line that loaded it and close no earlier.
     - Assertion ``labeler_emit_after_moves``; the record latency checks of the runs without ``+tight`` (``labeler_shapes``, ``merge_log``). The merge cases run with ``+tight``, which leaves their record latency unchecked.
   * - N3
     - A short line with joins after a line with 32 joins waits at its end for the moves. The lockstep is then held for up to about 180 cycles, which adds lag that the delay rule did not count.
     - high
     - None in the RTL. The plan states the wait, its bound of about ``4 n + 8`` cycles after the load, and that each held cycle adds 0.851 samples of lag (0.750 at 7.5 ns) to the rule ``delay + lag <= 511``. A line without joins never waits.
     - Cases ``merge_short_after`` (empty short lines after 32 joins) and ``short_joins_after`` (a 20-sample line with one join after 32 joins, delay 100), both passing. No case runs it near delay 511, which is listed as open.
   * - N4
     - The bank must translate only in the line right after its load, or a label freed and allocated again would be mapped to an old root.
     - medium
     - None in the RTL. Translation is switched on by a load and off at every line end without one. The plan states it.
     - Cases ``gap_merge_511`` and ``gap_merge_463``, where a line without joins follows each line with joins.
   * - N5
     - A timeout while moves are left holds the next line until the moves end.
     - medium
     - None in the RTL. The plan states the wait and that its held cycles count as lag.
     - Not run. No case times out while moves are left, which is listed as open.
   * - N6
     - The emission order was stated twice, oldest code first in the labeler and lowest label in the sizer.
     - medium
     - The sizer now takes the entries in the order the emitter reads them, and the labeler section keeps the one rule.
     - Document review; the record order checks of ``scan_end_stall`` and ``long_stall``.
   * - N7
     - The new entries' clock gates and the power of about 900 more flops were not estimated.
     - low
     - Each gate's enable is its entries' load select. The power is measured by sign-off on the layout.
     - Sign-off ``power`` at both grades (F28, F29).
   * - N8
     - The move engine's storage and its time bound were not stated.
     - low
     - The plan states one move in hand (one loser's entry, one mark) and one bound, about ``4 n + 8`` cycles after the load.
     - Run T8 (32 moves in at most 140 cycles).
   * - N9
     - The line-end stop and T8's conditions were not given.
     - low
     - The plan gives T8's pitches, delay and blanking with its figures, and names the short-line limit.
     - Run T8; ``make short-line-stall`` (a listed miss).
   * - N10
     - A root that only a dropped pair names is never touched and closes as a record of its own.
     - low
     - The plan states it next to the ``merge_overflow`` rule.
     - Case ``merge_overflow``.
   * - N11
     - The count of clustered SRAM read ports and the shared capture registers of the blob B ports.
     - low
     - The plan names the 8 clustered ports (three delay-line reads, both LBL ports, the three blob B ports) and the shared capture registers.
     - ``make check-clocks`` at both grades (11 read ports with the COEF ports).
   * - N12
     - The column figures of the utilization section were those of release 3.0.
     - low
     - The plan gives the columns of L23.
     - ``make check-floorplan`` on L23.
   * - N13
     - Forwarding of updates into one label issued 1, 2, 3 and 4 cycles apart, and a move right after the root's run record.
     - none
     - None needed.
     - Cases ``labeler_shapes``, ``merge_every_line`` and ``merge_dense_0875``.
   * - N14
     - Lines of 512 pixels with joins in every line: moves end within 140 of at least 530 cycles.
     - none
     - None needed.
     - Cases ``merge_every_line`` and ``merge_dense_0875``.
   * - N15
     - 256 runs with 32 moves from the line before, and the labels left free.
     - none
     - None needed.
     - Case ``merge_dense_0875``.
   * - N16
     - Delays 0 to 511 at equal pitches while the lockstep is not held.
     - none
     - None needed.
     - Cases ``delay_edges`` and ``merge_every_line``.
   * - P1
     - At pitch 0.875 and 8.51 ns, lines of 24, 24, 24 and 184 samples repeated, which average 64 samples over four lines, give the labeler about 5 cycles more work than time in every four lines, so the inbox reaches 12, the lockstep stops and pixels are lost at delay 511.
     - high
     - The interface's rule adds that with a pitch below 1.0 every line period must be at least 128 samples, and the plan derives the labeler's limit of 112 samples at 8.51 ns. The RTL is unchanged.
     - Run T10: that sequence filled the inbox to 12 and missed pixel latency at 8.51 ns; lines of 112 and 128 samples passed at both grades. Case ``line_rule_0875``.
   * - P2
     - The plan reported a pixel latency miss at pitch 0.875 after three lines of 3 samples and also claimed that no line misses a bound at equal pitches.
     - medium
     - The rule of P1 excludes that sequence, and the plan says so.
     - Run T10.
   * - P3
     - The closing of a line's labels was stated two ways, so the emitter's wait for moves could be read as one step too late, and a root could leave without a loser's totals.
     - medium
     - None in the RTL, which makes line ``k``'s moves old at the close of line ``k + 1``, the step that closes its labels. The plan states that rule once.
     - Assertion ``labeler_emit_after_moves`` in every run; case ``short_after_full`` (32 joins, then a line of 1 to 3 samples).
   * - P4
     - Two closes one cycle apart could let the emitter read a label in the cycle in which the line's last run record is written.
     - none
     - None needed: the emitter takes a new code only after the step and its search result a cycle later, after that write.
     - Assertions ``labeler_blob0_ports`` and ``labeler_blob12_ports`` in every run; cases ``short_rows`` and ``line_rule_edge``.
   * - P5
     - The first move after a close could read a loser in the cycle in which a put-back run record writes it.
     - none
     - None needed: moves wait two cycles after the close, and the put-back record is written before.
     - Assertions ``labeler_blob0_ports``; cases ``merge_every_line`` and ``joins_after_joins``.
   * - P6
     - A timeout that cuts a line, followed at once by a new line, could let the new line's first pixel in before the timeout's line steps, so the new labels joined particles that the timeout should close.
     - high
     - The first pixel of a line also waits while a timeout is pending (commit 564205a).
     - Case ``timeout_cut_line``; the ``timeout_moves`` cases.
   * - P7
     - When a move counts as done was not stated, and a loser whose free still waits for the label table could be emitted.
     - medium
     - None in the RTL, where the queue's counts keep a move until its loser is freed and the emitter also waits for updates in flight. The plan states when a move is done.
     - Assertion ``labeler_emit_after_moves``, which also checks the loser that waits for its free.
   * - P8
     - A particle that closes right after a line with 32 chained joins waits for all of that line's moves.
     - none
     - None needed: the record bound counts the longer of the line periods of the particle's last and closing lines (``doc/interface.rst``, Particle records).
     - Record latency checks of ``short_after_full`` and the ``joins_after_joins`` cases.
   * - P9
     - The labeler's stage table is not in the plan, so the 5-cycle wait, the 57 entries and the 12-entry stop cannot be checked from it.
     - medium
     - Not done. The numbers are checked by assertions (``labeler_close_settled``, ``labeler_queue_room``, ``labeler_inbox_room``).
     - Every bench run; run T10.
   * - P10
     - The move queue's peak is shown by one measurement, not derived.
     - medium
     - Not derived. The plan gives the measured peak of 53 against the stop at 57.
     - Run T10 (``merge_dense_0875`` at 8.51 ns).
   * - P11
     - A group six lines old that still waits for moves, not for the sizer, was not said to join the next code.
     - low
     - None in the RTL, which joins any labels left. The plan says so.
     - Cases ``scan_end_stall`` and ``long_stall``.
   * - P12
     - The queue's storage, gating and power were not stated.
     - low
     - The plan states 64 entries written only at a join, each behind its own clock gate. Sign-off measures the power.
     - Sign-off ``power`` at both grades (F30, F31 on L24m; F34, F35 on L26m; F36, F37 on L27f); gate cover 416 gates.
   * - P13
     - The section title and a figure spoke of gaps where the rule is about periods, and one sentence said a line ends where a run ends.
     - low
     - Wording changed.
     - Document review.
   * - P14
     - A loser that loses again, in the same line or a later one, and a loser freed and taken again in the next line.
     - none
     - None needed.
     - Cases ``merge_every_line``, ``joins_after_joins`` and ``bank_late_read``.
   * - P15
     - Port B's order, a run record put back one cycle and forwarding of three results.
     - none
     - None needed.
     - Cases ``merge_dense_0875`` and ``labeler_shapes``.
   * - P16
     - Deadlock with the queue at 57, or with ``rec_ready`` held low.
     - none
     - None needed.
     - Cases ``long_stall`` and ``merge_dense_0875``.
   * - P17
     - The rule at pitch 1.0 and 8.51 ns, and at every pitch at 7.5 ns.
     - none
     - None needed.
     - Case ``line_rule_edge``; run T10.
   * - Q1
     - As P1, with lines of 247, 3, 3 and 3 samples at pitch 0.875.
     - high
     - As P1.
     - As P1.
   * - Q2
     - As P3, with a full line of 32 joins followed by a line of 1 sample.
     - high
     - As P3.
     - As P3.
   * - Q3
     - The record latency bound was not defined in the plan.
     - medium
     - None: the interface defines it (Particle records).
     - Record latency checks of every run without ``+tight``.
   * - Q4
     - As P2.
     - medium
     - As P2.
     - As P2.
   * - Q5
     - Rows of 1-sample lines cost the deskew two cycles each, which could delay the next line's first pixels at delay 0.
     - medium
     - None in the RTL.
     - Case ``line_rule_edge_0`` passes at both grades.
   * - Q6
     - The pixel bound at a delay above 0 has no stated unit in the plan.
     - medium
     - None: the interface counts it from the elastic-buffer read of the pixel's own samples, and a delay makes a pixel only earlier.
     - Cases ``delay_edges`` and ``line_rule_edge``.
   * - Q7
     - The cycle in which a short line ends was stated two ways.
     - low
     - The plan says that a line ends as soon as a channel is known not to produce the next pixel, at the earliest with the last pixel, and that no pixel waits for its line's end.
     - Cases ``short_rows`` and ``line_rule_edge``.
   * - Q8
     - Read literally, hunting dropped a leading lane's words that follow its stored sync.
     - medium
     - Wording: an arriving word without sync is dropped only while its FIFO holds no sync, as the RTL does.
     - Case ``short_after_full`` with lanes 5 samples apart.
   * - Q9
     - Only one pending line is described.
     - medium
     - None in the RTL: a third sync ends the current line at once. The plan says so.
     - Not run in this release.
   * - Q10
     - A line start in the cycle in which a timeout is signalled.
     - medium
     - Not changed and not run in this release.
     - Not run.
   * - Q11
     - The capacity-line figure does not give its line length and blanking.
     - low
     - Not changed.
     - Sign-off bench figure ``pixel_cycles_milli`` 1000.
   * - Q12
     - The inbox stop at 12 is not derived.
     - low
     - Not derived. Assertion ``labeler_inbox_room`` checks the 24 entries.
     - Every bench run.
   * - Q13
     - The delay line's trail and overrun wording.
     - low
     - Wording changed: the read trails by at most the delay, and a read further behind than 516 positions is an overrun.
     - Case ``overrun``.
   * - Q14
     - 512 pixels at pitch 2.0 need 1025 samples, not 1026.
     - low
     - Corrected.
     - Document review.
   * - Q15
     - A figure said a line ends where a run ends.
     - low
     - Corrected.
     - Document review.
   * - Q16
     - Lanes up to 8 samples apart with lines shorter than the skew.
     - none
     - None needed (after the deskew fix of this release).
     - Case ``short_after_full``.
   * - Q17
     - The rule at pitch 1.0 and 8.51 ns, and at pitch 0.875 and 7.5 ns.
     - none
     - None needed.
     - Run T10; case ``line_rule_edge``.
   * - Q18
     - Delay 511 with lines ended by the next sync at pitch 1.0.
     - none
     - None needed.
     - Cases ``short_rows`` and ``line_rule_edge``.
   * - Q19
     - The move queue's stop at 57 leaves room for the pairs in the pipeline.
     - none
     - None needed.
     - Assertion ``labeler_queue_room``.
   * - Q20
     - The plan's latency and rate arithmetic.
     - none
     - None needed.
     - Document review.
