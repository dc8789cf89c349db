Releases
========

Pteropod has had ten releases. Releases 1.0 to 2.1 are the standard part, 2,804.76 x 1,402.38 um, each rebuilt and
signed off from its own commit. Releases 3.0 to 3.3 are the compact part, 2,479.68 x 1,239.84 um, and main builds
release 3.3. Each part is one layout that we sign off in two speed grades of clk_core, 8.51 ns and 7.5 ns. These notes
keep what each release changed, how we rebuilt it, and the open items in full. The short status, the targets and the
release table are in ``README.rst``.

.. image:: figures/spares.png
   :width: 480

.. image:: figures/clock_gates.png
   :width: 480

The pictures are of the compact part's layout. The first picture shows only the spare cells: the three lane
clusters in green beside the receivers on the west edge, the other 35 in yellow among their units, and their tie cells
in red. The second shows only the clock gates, the labeler's 221 in green and the other 195 in yellow.

Release 3.3
-----------

Release 3.3 is the compact part with the last fault of release 3.0's RTL that held the pixel stream repaired: line
ends and waits for moves no longer stop the labeler, hold the lockstep or overwrite the delay lines. The labeler,
the delay lines, the resamplers' line end and the deskew changed, and the part was laid out again from synthesis on
release 3.0's floorplan (L24). Ports, registers, the die and ``ID`` (0x50504302) are those of release 3.2. We
changed the following:

- The labeler takes a line end in one cycle. It passes the pipeline like a pixel, the line closes two cycles after
  it leaves, and only the next line's first pixel waits, for five cycles at most. Each join enters a 64-entry move
  queue in join order, and a move adds the loser's totals into its winner and frees the loser, so the emitter meets
  only roots and no line end or timeout waits for moves. New pixels wait while the queue holds 57 entries
  (``doc/plan.rst``, Labeler).
- Each delay line holds its last 4 samples in clock-gated registers and writes a held sample into the macro 4
  samples after it arrived, so a line that starts right behind short lines still finds its first samples at delay
  511. A pending line that starts at most two positions after the current line's last sample is read on into the
  same FIFO. A pending line that a new ``DELAY`` moved away from that position starts from its own first sample in
  its start cycle, with the read count cleared (T11). Before that repair it started a cycle late and with the last
  line's read count, so a ``DELAY`` written during a line of 4 samples gave wrong pixels and a late first pixel.
- A resampler that cannot make the next pixel ends the line in the cycle of its last pixel, and the lockstep ends
  the line with it, so no pixel waits for its line's end.
- The deskew's search for a hunting lane's first stored sync took FIFO entry 0 as ahead of the read pointer
  wherever the pointer stood. With lanes skewed by more than a short line, a lane skipped a sync and the aligned
  stream lost the next line. Every earlier release has this fault.
- The interface states the digitizer's line-period rule: over any four consecutive lines the line periods average at
  least 64 samples, and with a pitch below 1.0 on an enabled channel every line period is at least 128 samples
  (``doc/interface.rst``, Lanes; run T10). Every input of the repair lies within it, a row of three lines of one
  sample after a full line included.
- New cases for the four inputs that showed the fault: ``timeout_moves`` (a timeout 10 to 40 cycles after the last
  sample of a line with 32 joins, at delays 511 and 432 and each grade's ``LINE_TIMEOUT``), ``short_lengths`` (short
  lines of 2 to 24 samples after full lines), ``short_rows`` and ``short_rows_400`` (rows of one to three lines of 1
  to 8 samples) and ``joins_after_joins`` (blocks of four lines of 93, 100 and 81 samples with 32 and 7 joins). With
  ``timeout_cut_line`` (a timeout 2 or 3 cycles after a line's last sample, the next line 2 or 3 cycles later) and
  ``line_rule_edge``, ``line_rule_edge_0`` and ``line_rule_0875`` at the edge of the rule, they run in ``make
  line-ends`` at their grades with every latency bound, and ``make line-ends-previous`` requires each of the four
  inputs' cases to fail on release 3.2's RTL. ``make short-line-stall`` passes. All three join CI and ``make
  signoff``, and the sign-off bench's ninth and eleventh runs take the cases at each grade.
- The merge cases now run with latency checked. Where one line of a lane file holds several aligned lines, the
  testbench takes a record's bound from the longer measured line period of its last and closing lines, as the
  interface states.
- ``make equivalence-previous`` lists release 3.3's changed registers, and its wrong cases use channel 0's normalizer
  for a scope where nothing differs and 40,000,000 steps for the sweep with open points. An entry whose cells are
  all open is not also called empty, since the open points fail on their own.
- The flow's placer density rose from 0.67 to 0.72, the floorplan check expects 76% placed, and the route stage
  starts detailed routing with up to 16 tracks over the reduced capacities where every such edge has free tracks.
  The reset tree stage follows buffers to the scan bypass mux, and a clock gate of at most 8 registers spread over
  more than 100 um moves to them (L24a to L24m, ``runs/L24-release33-layout.rst``).
- The new registers are behind 84 new clock gates, 416 in all. The power check of an early layout (L24c) read
  57.03 mW against the 56.0 mW limit, and the sign-off of L24k 56.01 mW, before the last two gates (the update's
  addend and the moved loser's entry).
- The flow's spare stage also moves a cluster that legalizing left within 105 um of another of its unit, the
  routability swelling aims at 0.73 of the reduced capacity, and the floorplan check holds each column's cells to
  80% of its free area, since the labeler fills the two east columns to 73% and 77% (L24i, L24j). The ECO stage
  measures the clk_core skew on the extracted wires and turns the leaf buffer of an earliest SRAM clock pin into a
  delay cell while the skew is over 0.58 ns, which took L24j's 0.602 ns to 0.574 ns (L24k). It also puts every
  synchronizer first stage back to the characterized cell with its second stage on its output and its scan path on
  a buffer of its own, after repair had touched five of them on L24l (L24m).
- ``delay_in_line`` writes ``DELAY`` during a line of 4 samples, so a pending line does not start where the current
  one ends. ``make mutant-cases`` runs it with ``bank_late_read``, each on its own mutant too, and now takes a patch of
  any RTL file. The testbench can send a case's writes while the line before runs (T11). ``make delay-keep`` runs
  ``delay_keep_early`` at both grades and ``delay_in_line`` after the sign-off bench's eleventh run, and needs each
  run to pass without a failed assertion. ``make delay-keep-previous`` must fail on commit 88ba6f3's RTL. Both join CI
  and ``make signoff``. ``delay_keep_early`` first expected the new ``DELAY`` a line later than the interface gives
  it, and was made again.
- The layout was made again for the delay line repair (L26m, ``runs/L26-release33-relayout.rst``). After global
  placement and again after repair's legalization each synchronizer first stage goes beside its second stage, so
  the core reset synchronizer's stages no longer lie 206 um apart (L25). The clock tree stage puts each SRAM write
  port that hangs alone on a leaf buffer behind the kit's shortest delay cell before hold repair, since those pins
  arrived up to 0.1 ns before any register, and the partial blockages at the COEF west ends reach 220 um along
  their south sides, where the placed design overflowed.
- The layout was made again once more, because on L26m the floorplan check's east column routed at 80.6% against its
  80% (L27f, ``runs/L27-east-room.rst``). Global placement sees a partial blockage at 95% over the room between
  BLOB1 and BLOB2, which is taken away before legalization, since the legalizer treats a partial blockage as a full
  one. The clock tree stage runs skew rounds before its hold repair: a late clock gate or leaf buffer moves up the
  tree, and an early SRAM port gets a weaker clock buffer, a read cluster's root or a COEF port's own buffer, each
  kept only if the skew falls. The tree stage also puts synchronizer first stages back beside their second stages
  after its repair. The signal pins stand where they stood on L26m.
- The 133 MHz grade's design description swaps the timeout cases for their 7.5 ns versions, and the sign-off bench's
  sixth run checks latency on the merge cases.
- The plan's labeler and line ends were reviewed twice from the requirements and the plan alone
  (``doc/design_review.rst``, rows P1 to P17 and Q1 to Q20). Their high findings led to the line-period rule at
  pitches below 1.0, to one statement of when a line's moves count as old, and to the first pixel after a line end
  also waiting for a pending timeout (commit 564205a).

Release 3.3's figures against release 3.2's, from the layout of L27f, its sign-offs F36 (8.51 ns) and F37 (7.5 ns)
and the own checks on it (K10):

==========================================  ============================  ============================
figure                                      release 3.2 (L23, F28, F29,   release 3.3 (L27f, F36, F37,
                                            K7)                           K10)
==========================================  ============================  ============================
synthesized cells without the SRAMs         59,224                        62,017
placed cells, utilization routed            67,018, 73.37%                71,392, 77.43%
setup slack, 8.51 ns / 7.5 ns               +0.845 / +0.115 ns            +0.137 / +0.091 ns
hold slack                                  +0.084 / +0.084 ns            +0.057 / +0.057 ns
power on the workload, 8.51 ns / 7.5 ns     55.65 / 59.52 mW              54.74 / 58.41 mW
static IR drop, VDD / VSS, 8.51 ns          0.122% / 0.126%               0.094% / 0.129%
clk_core insertion / skew                   2.059 / 0.542 ns              2.181 / 0.552 ns
SRAM lag, worst read at 7.5 ns              0.020 ns, +0.095 ns           0.064 ns, +0.086 ns
lane insertion / skew at port registers     0.588 / 0.073 ns              0.455 / 0.082 ns
Gray buses, launch to sync / bit skew       0.462 / 0.071 ns              0.700 / 0.254 ns
synchronizer MTBF, 8.51 ns / 7.5 ns         2.1e15 / 1.3e11 years         1.9e15 / 1.1e11 years
lines, branches                             99.3%, 98.1%                  99.5%, 98.1%
mutants, control mutants                    28 of 30, 16 of 20            27 / 26 of 30, 15 of 20
==========================================  ============================  ============================

At 8.51 ns the worst setup figure is the recovery from ``rst_n`` into lane 2's reset synchronizer (+0.137 ns under
the 4.0 ns bound), and register data keep +1.071 ns. At 7.5 ns BLOB0's port B read keeps +0.091 ns. Hold keeps
+0.057 ns into COEF2's address at the fast corner. Both sign-offs end with ``SIGNOFF PASS`` with the kit's extra DRC
rules. The layout of L27f is at commit 9fcf6d0, and commit e8fee24 adds its records. ``make signoff RELEASE=1`` on a
clean clone of e8fee24 (M16) rebuilt the same DEF (e630054850bd) in 71 minutes, signed it off at both grades with the
release bars and the records compared (``SIGNOFF PASS``, 30 checks, 17 of 17 figures each), and every own check
passed (``make signoff: PASS``). The mutant figures are 27 of 30 at 8.51 ns and 26 of 30 at 7.5 ns in F36 and F37,
and the other way round in M16, as mutant 0 was set aside or not (below).

The first layout of release 3.3, L24m at commit 88ba6f3, was signed off at both grades (F30, F31) and at 8.51 ns with
the release bars (F32), but ``make mtbf`` refused its core reset synchronizer (193.1 fF on the first stage), and the
delay line repair came after it. L25 placed the synchronizer pairs together and was signed off at 8.51 ns (F33) before
the repair replaced it. L26m at commit 777be36, the layout of the delay line repair, was signed off at both grades
(F34, F35) and by ``make signoff RELEASE=1`` on a clean clone of a5ccbcf (M15), whose own checks failed the floorplan
check of the routed DEF (east column 80.6% against 80%) before L27f replaced it. Their records are in
``runs/F30-release33-signoff.rst`` and ``runs/F33-release33-relayout-signoff.rst``.

Open items of release 3.3
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 3.2's open items stay open in release 3.3 unless this list changes them. The short-line stall, the wait for
moves at a line end and at a timeout, and the survivors 12 and 90 are closed.

- The interface's line-period rule is new. Lines of a few samples that never pause still outrun the deskew, the
  lockstep and the labeler (T10): at pitch 1.0 rows of five lines of 3 samples or twelve of 16 after full lines leave
  pixels late at 8.51 ns, and at pitch 0.875 a row of three lines of 3 samples after a full line leaves the next
  line's first pixels up to one cycle late. The rule excludes both, and no case outside it runs in CI.
- A staged write that lands in the cycle in which the deskew starts a line, or in the cycle after, is copied only
  after that line (T11). The interface does not say in which line such a write lands.
- Mutant survivors. F36 leaves 3 of 30 (survivor 2, bit 27 of ``RECORD_COUNT`` stuck at 0, and survivors 24 and 26
  in the delay line's pending read-on) and 5 of 20 control mutants (``gap_active`` stuck at 0, a lockstep
  line start term, the emitter's flush step term, a COEF read enable term and the inbox head's line-end bit).
  Survivor 23 (``read_on`` without its pending terms) is now caught by ``delay_in_line`` as the last case of the
  sign-off bench's eleventh run. ``pending_held`` without its reset cannot matter,
  because ``pending_next`` is reset and set only with it. ``pending_next`` without its ``!line_done`` term needs three
  lines to overlap in a way that no run produced, and is not proven equivalent. The emitter's flush step term still has
  no case, and the other control survivors were not looked into. Mutant 0 (a data bit of delay line 1's FIFO entry) is
  set aside as an unused read in F36 and in M16's 7.5 ns run, but F37, M16's 8.51 ns run and CI (C12, C15) kept it
  alive because sign-off's analysis did not finish within its time, so the score depends on the run.
- The move queue's peak of 53 of the 57 at which pixels wait was measured on ``merge_dense_0875`` at 8.51 ns, and the
  plan gives no stage table from which the 5-cycle wait, the 57 and the inbox stop at 12 can be derived (review
  rows P9 and P10). Assertions check all three in every run.
- A timeout that expires in the cycle in which the next line starts was not run (review row Q10). ``timeout_cut_line``
  runs it 2 and 3 cycles apart, and passes on release 3.2 as well, so ``make line-ends-previous`` leaves it out.
- The testbench's record bound takes the longer measured line period of a record's last and closing lines only
  where one line of a lane file holds several aligned lines. A timeout that cuts a line short is not modelled.
- ``make equivalence-previous`` cuts the registers that only one netlist has, so the logic that feeds only the move
  queue, the held samples and the other new registers is compared nowhere. Only the bench covers them.
- The route stage starts detailed routing with up to 16 tracks over the reduced capacities where the router reports
  free tracks on every such edge (one on L27f), the floorplan check's column bound rose to 80%, and the swelling aim
  of 0.73 came from a few placements. The routing margin below COEF1 and beside the labeler is small.
- The east room's partial blockage holds the east column to 77.8% routed on L27f against the check's 80%. Its
  density of 95% is the only one that was laid out, and the legalizer's handling of partial blockages was read from
  one layout's cell counts, not from the tool's documentation.
- clk_core skew is 0.552 ns on L27f against the 0.6 ns limit. The skew rounds of the clock tree stage work on
  estimates, which read 0.02 to 0.13 ns under the routed skew on three layouts, so another placement can still
  route above the limit, and the stage stops the flow only when its estimate is over 0.6 ns. The register file's
  active copies, 163 flops on one gate spread over 835 um, keep their long branch (L26c).
- At 8.51 ns the recovery from ``rst_n`` into lane 2's reset synchronizer keeps +0.137 ns under the 4.0 ns bound
  (F36). Four hold delay cells stand on the ``rst_n`` trunk, 2.45 ns at the slow corner, and which hold check asked
  for them was not traced.
- ``ID`` still reads 0x50504302, so software can't tell releases 3.0 to 3.3 apart, and the pin placer moved 203
  pins within their windows, so the chip takes release 3.3's LEF.

Faults of releases 1.0 to 3.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each of these releases keeps two faults. Each line end stops the labeler for a while, and a line with joins or a
timeout waits for the moves of the line before (releases 1.0 to 3.1 for the whole merge pass), so short lines and
lines close together hold the lockstep and overwrite the delay lines at large delays. And a hunting deskew lane takes
FIFO entry 0 as ahead of its read pointer wherever the pointer stands, so with lanes skewed by more than a short
line the aligned stream loses the next line.

- Release 1.0 keeps both faults.
- Release 1.1 keeps both faults.
- Release 1.2 keeps both faults.
- Release 1.3 keeps both faults.
- Release 2.0 keeps both faults.
- Release 2.1 keeps both faults.
- Release 3.0 keeps both faults.
- Release 3.1 keeps both faults.
- Release 3.2 keeps both faults.

Release 3.2
-----------

Release 3.2 is the compact part with the fourth fault of release 3.0's RTL repaired: merge passes no longer overwrite
the delay lines. The labeler was redesigned so that it takes one pixel per core cycle while a line's merges are
resolved, and the part was laid out again from synthesis on release 3.0's floorplan. Ports, registers, the die and
``ID`` (0x50504302) are those of release 3.1. We changed the following:

- The labeler joins merge pairs while the line runs, in a union table of the roots that lost a join and their
  current roots. At the line end the table is loaded into a translation bank, which maps the previous line's labels
  to their roots for the whole next line in place of the parent reads, and lists the moves that add each loser's
  totals into its root's. The moves run during the next line in cycles that the run records leave. The entry update
  now issues once per cycle, reads on port B, writes on port A and forwards its last three results. The gap pass and
  its hold of the pixel input are gone (``doc/plan.rst``, Labeler).
- At equal pitches every delay from 0 to 511 is legal again, and a line gap down to one sample loses nothing and
  changes no record, with up to 32 logged pairs in every line of 512 pixels, at both grades. The plan no longer
  counts samples held back by a pass as lag. It states the limits that remain for short lines (below).
- New cases ``gap_merge_463`` (the input that shows the fault at delay 463 with 1 to 4 samples of blanking),
  ``merge_every_line`` (32 pairs in every line, one sample of blanking, delay 511), ``merge_dense_0875`` (pitch
  0.875 with about 220 runs and 32 pairs in every line) and ``merge_short_after`` (short empty lines after lines
  with 32 pairs), with ``gap_merge_511`` and ``gap_merge_100``. All six run at both grades in ``make gap-merge``, in
  the sign-off bench's sixth run and in CI. ``make gap-merge-previous`` requires every one of them to fail on
  release 3.1's RTL, except ``gap_merge_100`` at 7.5 ns, which release 3.1 keeps up with.
- The testbench counts its horizon from the last line's start in cases whose lanes play every line from one trigger,
  so their final line timeout is read.
- ``make equivalence-previous`` still holds the netlist to release 2.0. Registers that only one netlist has are cut
  before the sweep, and the list names the labeler's new and changed registers one by one or by small scopes. The
  inbox is listed as a whole, and the wrong case with a changed gate enable moved to the deskew's entry gates.
- The layout's placer density rose from 0.64 to 0.67 and the spare stage's trial placement now uses it, the global
  router takes 100 rounds against congestion, the reset tree stage passes over a dangling placement buffer, and the
  clock tree builds 8 SRAM read clusters (L17 to L22, ``runs/L17-release32-layout.rst``).
- The plan's labeler was reviewed twice from the requirements and the plan alone (``doc/design_review.rst``, rows
  M1 to M20 and N1 to N16). The first review led to the update once per cycle and to line ends without joins that
  do not wait for moves, and the second to a move counting as done only once its root is written and to the
  emitter waiting only for a bank whose labels can close.

Release 3.2's figures against release 3.1's, from the layout of L23, its sign-offs F28 (8.51 ns) and F29 (7.5 ns)
and the own checks on it (K7):

==========================================  ============================  ============================
figure                                      release 3.1 (L16, F23, F24,   release 3.2 (L23, F28, F29,
                                            K5)                           K7)
==========================================  ============================  ============================
synthesized cells without the SRAMs         55,001                        59,224
placed cells, utilization routed            65,457, 69.96%                67,018, 73.37%
setup slack, 8.51 ns / 7.5 ns               +0.306 / +0.089 ns            +0.845 / +0.115 ns
hold slack                                  +0.076 / +0.076 ns            +0.084 / +0.084 ns
power on the workload, 8.51 ns / 7.5 ns     52.61 / 56.08 mW              55.65 / 59.52 mW
static IR drop, VDD / VSS, 8.51 ns          0.089% / 0.098%               0.122% / 0.126%
clk_core insertion / skew                   1.993 / 0.578 ns              2.059 / 0.542 ns
SRAM lag, worst read at 7.5 ns              0.085 ns, +0.062 ns           0.020 ns, +0.095 ns
lane insertion / skew at port registers     0.583 / 0.077 ns              0.588 / 0.073 ns
Gray buses, launch to sync / bit skew       0.517 / 0.141 ns              0.462 / 0.071 ns
synchronizer MTBF, 8.51 ns / 7.5 ns         2.1e15 / 1.3e11 years         2.1e15 / 1.3e11 years
lines, branches                             98.9%, 97.0%                  99.3%, 98.1%
mutants, control mutants                    27 of 30, 15 of 20            28 of 30, 16 of 20
==========================================  ============================  ============================

At 8.51 ns the worst setup figure is the core reset's recovery at the APB's core reset synchronizer (+0.845 ns), and
register data keep +1.072 ns. At 7.5 ns BLOB0's port B read keeps +0.115 ns. Both sign-offs end with ``SIGNOFF
PASS`` with the kit's extra DRC rules. Every own check of ``make signoff`` passes on L23 at both grades (K7), except
``make short-line-stall``, which is a listed miss. The layout of L23 is at commit aae8a6e, and release 3.2 is
commit c791414. ``make signoff RELEASE=1`` on a clean clone of it rebuilt the same DEF (``d6d6a96961e2``) and passed
every step in 87 minutes, with both sign-offs at the release bars and their records compared, 17 of 17 figures each
(M14).

Open items of release 3.2
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 3.1's open items stay open in release 3.2 unless this list changes them. The gap pass fault is closed.

- Short lines. Two line ends a few samples apart add their stops: in run T8 an empty line right after a full line at
  delay 511 needed at least 18 samples at 8.51 ns and 8 at 7.5 ns, and the limit is not monotonic in the length.
  ``make short-line-stall`` runs ``short_after_full`` (lines of 1 to 3 samples) and fails at both grades as a
  listed miss, outside CI. Every release has this limit.
- A line with joins of its own right after a line with many joins waits at its end for the moves (about ``4 n + 8``
  cycles for ``n`` joins), and a timeout while moves are left holds the next line. The plan counts the held cycles as
  lag. ``short_joins_after`` runs the first at delay 100 (T9), and no case runs it near delay 511 or runs the
  second.
- A probe found wrong pixels without ``delay_overrun`` at delay 400 when a short line after a full line filled the
  inbox to 21, and an overrun at pitch 0.875, delay 511 and one sample of blanking with a channel offset of 0x2000 or
  more, which the plan's lag rule does not predict. Both come from code that release 3.2 did not change and were not
  looked into further.
- ``make equivalence-previous`` cuts the registers that only one netlist has, so the logic feeding only them (the
  union table, the bank and the moves) is compared nowhere, and the inbox is listed as a whole, so a change of its
  gate enables would pass. Only the bench covers them.
- The placed design's global route keeps no overflow, but the route stage starts detailed routing with up to two
  tracks over the reduced capacities where the router reports free tracks (two on L23), and the routing margin
  beside the labeler is small (L17 to L23).
- Three mutant survivors of F28 and F29 act in the new labeler. ``make mutant-cases`` (in CI, outside sign-off's
  bench runs) now catches survivor 12 (the clock gate of bank entry 4 inverted) with ``bank_late_read`` and survivor
  90 (``gap_active`` stuck at 0) with ``short_joins_after``, each of which fails on its mutant (T9). Sign-off's
  mutant figures still count both as survivors. Survivor 95 (a flush step's emitter condition) has no case: by
  reading the RTL its other terms are never all true while the emitter is busy, and eight cases showed no such
  cycle.
- The merge cases run with ``+tight``, which leaves their pixel and record latency unchecked. ``ID`` still reads
  0x50504302, so software can't tell releases 3.0, 3.1 and 3.2 apart, and the pin placer moved pins within their
  windows again.

Faults of releases 1.0 to 3.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each of these releases keeps the gap pass fault: while a line's merges are joined the labeler takes no pixel, so at
equal pitches a short line gap after a line with many merges overwrites the delay lines.

- Release 1.0 keeps this fault.
- Release 1.1 keeps this fault.
- Release 1.2 keeps this fault.
- Release 1.3 keeps this fault.
- Release 2.0 keeps this fault.
- Release 2.1 keeps this fault.
- Release 3.0 keeps this fault.
- Release 3.1 keeps this fault.

Release 3.1
-----------

Release 3.1 is the compact part with three of four faults of release 3.0's RTL repaired, laid out again from
synthesis on release 3.0's floorplan. Ports, registers, the die and ``ID`` (0x50504302) are release 3.0's, so
software can't tell the two releases apart by ``ID``. We changed the following:

- The APB bridge no longer lets ``presetn`` drop a request that clk_core may already be carrying out. The request
  is reset by the core reset alone, a request that ``presetn`` withdraws runs its handshake to the end and completes
  nothing, and an access starts only once the request and the acknowledge are both low and the bus is out of reset,
  so the held words stay still until the acknowledge has fallen. With clk_core slower than signed off, the first
  access after ``presetn`` waits for the withdrawn one (T4).
- When a closed group's line code becomes six lines old while the group still waits for the sizer or the record
  FIFO, the label table moves its labels to the next code in that line step, and the emitter goes on with the
  joined group. Every closed particle now leaves with no further line and no timeout, and ``records_pending`` stays
  high until the last one has gone to the sizer. Records of line ends ``a < b`` keep their order unless a record of
  ``a`` is still in the blob table at line end ``b + 4`` (T5).
- ``deskew_hunt_drained`` no longer takes the cycle that starts and ends a one-sample line (``LINE_LENGTH`` 1 or 0)
  as hunting, and ``a_no_fix_on_emit`` checks only a resampler whose line is enabled. Neither changes the data path
  (T7).
- The model takes ``LINE_LENGTH`` written between lines, gives ``LINE_LENGTH`` 0 one sample as the deskew does, and
  states the record order rule. No earlier case changed.
- New checks, each of which fails on release 3.0's RTL on its own checks alone: ``make presetn-slow-core`` and
  ``bridge-unit`` (clk_core from 20.3 to 40 ns), ``make scan-end`` (cases ``scan_end_stall`` and ``sizer_backlog``)
  and ``make bench-asserts`` (cases ``line_length_one`` and ``coef_stopped``), with their ``-previous`` targets. CI
  and ``make signoff`` run all eight. The bench's fourth run adds ``presetn_slow_core`` and its ninth
  ``line_length_one``, within sign-off's twelve runs.
- ``make equivalence-previous`` still holds the netlist to release 2.0. The register sweep must now find
  ``error_flags[7]``, ``read_data[0]``, ``read_data[1]`` and the emitter's ``emit_state[0]`` different, some register
  under ``u_apb`` and under ``u_labeler.u_table``, and nothing else, with no point undecided.
- The plan and the interface state 16 rules that were false or missing (record order, pixel latency with unequal
  pitches, delay lines at a slower clk_core, the elastic-buffer read bound, normalization after a damaged line, a
  disabled channel's delay line, the line period of the record latency, ``STATUS`` bits, ``LINE_TIMEOUT`` lowered
  while it counts, ``OVERFLOW_COUNT`` and ``pstrb``, ``LINE_LENGTH`` 0, APB after ``rst_n``, latency at a slower
  clk_core, lines after a long merge pass and repeated merge pairs).
- The route stage replaces any decap cell that the router puts into a diode's gap by plain fillers of the same
  width. The clock tree stage names the tree's cells, buffers and inverters both, and undoes a cluster lead move
  that would clock a macro more than 0.2 ns ahead of its earliest capture register. A new ECO stage repairs setup on
  the routed design's extracted wires, where the delay lines' read addresses had come out 0.2 ns slower than on
  the global routes (L14 to L16, ``runs/L14-release31-layout.rst``).
- The pins keep their edges, layers and group windows, but the pin placer put many of them elsewhere within their
  windows for the new netlist, so the chip takes release 3.1's LEF (``doc/integration.rst``).
- ``eco/release_1.2`` and ``eco/release_2.1`` keep the scripts, patches and sign-off configurations of the two metal
  changes. They run from a checkout of commit 1410088 and 711dfcd, and are not part of the build.

The fault that stays open is the gap pass against the delay lines (T6). While the labeler joins a line's merges it
takes no pixel, and the lockstep stops after 12, so the samples that arrive wait in the delay lines. At delay 511
one sample of room is left, and a 30-pair pass holds the lockstep for 378 cycles. At 8.51 ns, lines with 30 merges
in every third line and two samples of blanking also outrun the labeler at any delay. A repair must let the labeler
take pixels while the pass runs, or hold about 330 pixels of its input, 8.6 kbit, which the compact part has no
room for. The plan states the rule that holds: samples held back by a pass count as lag in ``delay + lag <= 511``.
``make gap-merge`` runs the failing cases and is not part of CI.

Release 3.1's figures against release 3.0's, from the layout of L16, its sign-offs F23 (8.51 ns) and F24 (7.5 ns)
and the own checks on it (K5):

==========================================  ============================  ============================
figure                                      release 3.0 (L13, F19, F20,   release 3.1 (L16, F23, F24,
                                            K2)                           K5)
==========================================  ============================  ============================
synthesized cells without the SRAMs         54,648                        55,001
placed cells, utilization routed            65,157, 69.83%                65,457, 69.96%
wire length                                 3,293 mm                      3,275 mm
setup slack, 8.51 ns / 7.5 ns               +1.082 / +0.102 ns            +0.306 / +0.089 ns
hold slack                                  +0.042 ns                     +0.076 / +0.076 ns
power on the workload, 8.51 ns / 7.5 ns     53.17 / 56.73 mW              52.61 / 56.08 mW
static IR drop, VDD / VSS, 8.51 ns          0.081% / 0.103%               0.089% / 0.098%
clk_core insertion / skew                   1.852 / 0.504 ns              1.993 / 0.578 ns
SRAM lag, worst read at 7.5 ns              0.057 ns, +0.084 ns           0.085 ns, +0.062 ns
lane insertion / skew at port registers     0.588 / 0.073 ns              0.583 / 0.077 ns
Gray buses, launch to sync / bit skew       0.536 / 0.105 ns              0.517 / 0.141 ns
synchronizer MTBF, 8.51 ns / 7.5 ns         2.7e15 / 1.7e11 years         2.1e15 / 1.3e11 years
lines, branches                             98.9%, 97.1%                  98.9%, 97.0%
mutants, control mutants                    27 of 30, 15 of 20            27 of 30, 15 of 20
==========================================  ============================  ============================

At 8.51 ns the worst setup path is now the core reset synchronizer's recovery from ``rst_n`` (+0.306 ns), and register
data keep +1.069 ns on BLOB0's port A read. Both sign-offs end with ``SIGNOFF PASS`` with the kit's extra DRC rules.
The layout of L16 is at commit b9c0e5d, and release 3.1 is commit d8e6f21. ``make signoff RELEASE=1`` on a clean clone
of it rebuilt the same DEF (``92e62bae3bac``) and passed every step in 67 minutes, with both sign-offs at the release
bars and their records compared, 17 of 17 figures each (M13).

Open items of release 3.1
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 3.0's open items below stay open in release 3.1 unless this list changes them.

- The gap pass against the delay lines stays open (T6, ``make gap-merge``), as described above.
- At 7.5 ns sign-off keeps +0.089 ns of setup on BLOB0's port A read (F24), 13 ps less than release 3.0, and
  hold keeps +0.076 ns at the fast corner (F23, F24).
- clk_core skew is 0.578 ns against its 0.6 ns limit, 74 ps more than on L13, because the tree comes about 0.15 ns
  later and BLOB0's port B pin leads its registers by 0.18 ns after a cluster lead move (L15, K5). Why the tree
  builder kept to the buffers on release 3.1's netlist was not found; naming the cells was enough.
- The router's extraction reads the delay lines' paths about 0.2 ns slower than sign-off's, and the own clock check
  uses it. The ECO stage repairs them to a margin of 0.08 ns that was set from one layout's fill loss (L16).
- The pin placer moved many pins within their windows for the new netlist, and nothing holds a release's pins to
  the one before. ``ID`` reads 0x50504302 in both releases, so software can't tell them apart.
- The equivalence sweep against release 2.0 accepts any register of ``u_apb`` and of ``u_labeler.u_table`` as
  changed, at any pin, so a further change inside those two scopes would pass it. Its differences are taken from
  any paired state, not only from reachable ones.
- The emitter's join opens every clock gate of the label table for one cycle at each line step that needs it. The
  power of a workload with receiver stalls was not measured.
- ``sizer_backlog`` runs at 9.99 ns, because at 8.51 ns a five-line backlog of the sizer runs out of labels first.
  The order check of ``scan_end`` runs after every record has arrived, so that test skips the per-record latency
  check, and ``long_stall`` still checks no order.
- The ``coef_stopped`` test times the line starts against the coefficient accesses to this RTL's clock crossings.
  If either crossing changes, only ``bench-asserts-previous`` would show that the test no longer hits the case.
- ``presetn_slow_core`` and the bridge's unit bench use register accesses and, in the unit bench, a stand-in for the
  register file. A clk_core stop during a withdrawn access was not simulated, and synchronizers resolve on the first
  edge in simulation. At 39.1 ns the first access after ``presetn`` waits up to 23 wait states.
- ``scan_end`` and ``coef_stopped`` run from their make targets and CI, not in sign-off's twelve bench runs, so
  sign-off's coverage and mutants do not see them.

Faults of releases 1.0 to 3.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every release up to 3.0 has the same code in the four places, so each of them has these faults. The new checks were
run on release 3.0's RTL only.

- ``presetn`` alone, with clk_core slower than signed off or stopped during the access, can make the next access
  return the previous access's read data or acknowledge a write early. Keep clk_core at its signed-off period while
  ``presetn`` is used alone, or reset both domains together.
- With ``LINE_TIMEOUT`` 0, records held back for five line ends (a low ``rec_ready`` or a sizer backlog) can stay in
  the blob table until more lines run. Keep ``LINE_TIMEOUT`` nonzero, or send two more lines after a scan.
- At equal pitches, a line gap shorter than a merge pass can overrun the delay lines: by the plan's rule, a 30-pair
  pass overruns delays above about 190 samples at 8.51 ns and 225 at 7.5 ns, and merge-heavy lines with little
  blanking can overrun any delay at 8.51 ns. Release 3.1 keeps this fault. Keep the plan's minimum line gap.
- ``deskew_hunt_drained`` fires with ``LINE_LENGTH`` 1 or 0, and ``a_no_fix_on_emit`` in a stopped channel's
  resampler during coefficient accesses, which stops a simulation with assertions on. The data are right. Turn the
  two assertions off in such simulations.

Release 3.0
-----------

Release 3.0 is the compact part: release 2.1's function in a new layout on a die of 2,479.68 x 1,239.84 um (322
rows), for a chip slot of 2,480 x 1,240 um with the same neighbours on the same edges. Both grades come from one
layout and one GDS, as before. The registers, ports, throughput and latency are release 2.1's, and ``ID`` still reads
0x50504302. The standard part stays release 2.1 and rebuilds from commit 711dfcd. We changed the following:

- Release 2.1's ``eco/rtl.patch`` and ``eco/tests.patch`` are folded into ``rtl/`` and ``tb/`` (commit 6da2daa), and
  the bench runs of ``design.json`` and ``design_133.json`` are release 2.1's. The ECO flow, its configurations and
  the mask comparison left main, because ``rtl/`` now holds the change. On the folded sources every bench run passes
  at both grades with exactly the figures of release 2.1's patched copy (T3).
- The model sets ``line_timeout`` only when the timeout comes with a nonzero active enable, and a unit test fails on
  the old rule.
- ``signoff/pteropod_compact.toml`` (8.51 ns) and ``signoff/pteropod_compact_133.toml`` (7.5 ns) sign the compact
  part off with its own locked limits, which bound the die to the slot and its area from below (at least
  3,070,000 um2). The IR check's feed points are generated from the compact part's routed DEF by
  ``scripts/power_sources.py``, 132 on VDD and 96 on VSS.
- The layout description ``flow/compact.json`` holds the outline, macro places, densities, pin windows, grid and
  global-route adjustments, and every layout stage reads it. The floorplan check takes its targets from the same
  file: the die in the slot to within a row, utilization at placement, each of five columns' standard-cell density,
  and every macro's place, orientation, halo and channel. Its new wrong case is derived from the placed design. The
  plan derives the floorplan (``doc/plan.rst``, Compact part).
- Thirteen layout runs took the plan's floorplan to the layout (L1 to L13). COEF0 and COEF1 moved 30 um down for a
  200 um channel under the north row, the west column widened to 250 um, and partial blockages went to the COEF
  pair's west end and BLOB0's south-west corner. The pair's turn blockage now reaches the north row's halo. The
  route stage holds back a third of Metal3 (0.35 in place of 0.5).
- The three lane groups stand at a 60 um pitch centred at y = 556 um, facing the open channel under COEF1 instead
  of the COEF pair.
- COEF2 is turned to face the delay lines across a 181 um strip that holds resampler 2 and the delay lines' read
  logic, and the strip's 30% blockage is gone.
- The clock tree stage has a cluster lead step. Where a clustered SRAM read misses at the tree stage, or the macro
  lags its earliest capture register by more than 0.05 ns, the macro's clock pin moves up past the tree's last buffer
  on its branch, one level at a time. It moved BLOB0's port A and delay line 1's read port on L12, and the tree of
  L13 needed no move.
- Scan stitching puts each synchronizer's second stage right behind its first stage on the chain, so the first
  stage drives only the flop beside it. On L12 the APB's core-reset indicator had driven a 255 fF hop from its
  first stage, which repair upsized, and the MTBF check failed (L13).
- The router's antenna repair can refill a diode's gap with ``sg13g2_decap_4``, which breaks the kit's Metal1 spacing
  rule M1.b. The route stage swaps such a cell for the plain filler of the same width.
- The hand-off SDCs state ``set_propagated_clock [all_clocks]`` without a condition, and ``make check-handoff``
  reads each of them with nothing set beforehand and fails on a clock left ideal. Two of its wrong cases are now
  derived from the build's own SDCs. ``doc/integration.rst`` gives an erratum for release 2.1's SDCs.
- ``make equivalence-previous`` holds the netlist to release 2.0 (commit 5516dc1). The proof against release 2.0's
  RTL must end with a difference, and a sweep that pairs every register by name with release 2.0's netlist must
  find exactly ``error_flags[7]``, ``read_data[0]`` and ``read_data[1]`` different, with no point undecided.
  ``make equivalence-previous-routed`` runs it on the routed netlist, and ``make equivalence-previous-bad`` runs its
  three wrong cases.
- ``make flag-unit`` runs the timeout flag's unit bench, which must fail on release 2.0's register file
  (``make flag-unit-previous``), and ``make bench-previous`` runs the bench's ``line_timeout`` test on release 2.0's
  RTL, where it must fail on exactly release 2.1's seven checks.
- CI runs the compact part's configurations (lock, design, bench, mutants and coverage at 8.51 ns, lock, design and
  bench at 7.5 ns), the model's unit tests, the slip crossing's unit bench, the clk_core stop sweep with its wrong
  cases, the timeout flag's benches, the ``line_timeout`` test on release 2.0's RTL and the spare pair wrong case,
  then placement, the equivalence of the placed netlist, sign-off's early checks and the floorplan check with its
  wrong cases.
- ``make signoff`` builds the compact part, signs it off at both grades one after the other and runs every own
  check on its database at both grades, with the hand-off, floorplan and equivalence checks' wrong cases.
- The compact plan was reviewed twice from the documents, and rows C1 to C4 and Y1 to Y16 of
  ``doc/design_review.rst`` record the cases and the run that covers each.

The compact part's figures against the standard part's, from the layout of L13, its sign-offs F19 (8.51 ns) and F20
(7.5 ns) and the own checks on it (K2):

==========================================  ============================  ============================
figure                                      release 2.0 and 2.1 (R7,      release 3.0 (L13, F19, F20,
                                            F13 to F18)                   K2)
==========================================  ============================  ============================
die                                         2,804.76 x 1,402.38 um        2,479.68 x 1,239.84 um
placed cells, utilization routed            65,091, 54.47%                65,157, 69.83%
wire length                                 3,497 mm                      3,293 mm
setup slack, 8.51 ns / 7.5 ns               +0.904 / +0.143 ns            +1.082 / +0.102 ns
hold slack                                  +0.059 ns                     +0.042 ns
power on the workload, 8.51 ns / 7.5 ns     53.71 / 57.31 mW              53.17 / 56.73 mW
static IR drop, VDD / VSS, 8.51 ns          0.089% / 0.083%               0.081% / 0.103%
chip strap feed points, VDD / VSS           148 / 149                     132 / 96
clk_core insertion / skew                   1.878 / 0.557 ns              1.852 / 0.504 ns
lane insertion / skew at port registers     0.549 / 0.067 ns              0.588 / 0.073 ns
Gray buses, launch to sync / bit skew       0.481 / 0.067 ns              0.536 / 0.105 ns
synchronizer MTBF, 8.51 ns / 7.5 ns         2.4e15 / 1.4e11 years         2.7e15 / 1.7e11 years
lines, branches                             98.9%, 97.1%                  98.9%, 97.1%
mutants, control mutants                    27 of 30, 15 of 20            27 of 30, 15 of 20
==========================================  ============================  ============================

Both sign-offs end with ``SIGNOFF PASS`` (29 checks each, the kit's extra DRC rules included). The layout of L13 is
at commit 84ae608, and release 3.0 is commit 35ff1d8. ``make signoff RELEASE=1`` on a clean clone of it rebuilt the
same DEF (``bcf9378582a2``) and passed every step in 59 minutes, with both sign-offs at the release bars and their
records compared, 17 of 17 figures each (M12).

Open items of release 3.0
~~~~~~~~~~~~~~~~~~~~~~~~~

These weak points stay open in release 3.0. Release 2.1's items that concern its ECO in metal stay with the standard
part (Open items of release 2.1 below).

- At 7.5 ns sign-off keeps +0.102 ns of setup on BLOB0's port A read (F20), against +0.143 ns in the standard part,
  and hold keeps +0.042 ns at the fast corner, 17 ps less than there (F19, F20). The clk_core skew of 0.504 ns keeps
  96 ps below its limit (K2). On the flow's extraction BLOB0's port A read keeps +0.084 ns at 7.5 ns, and every SRAM
  read port lags its capture registers by at most 0.057 ns against the clock check's 0.1 ns (K2).
- The cluster lead step takes its decision from the tree stage's placement parasitics. It moved two pins on L12 and
  none on L13, and a read or lag that fails only after routing is left to sign-off and ``make check-clocks``.
- The floorplan check bounds each column's density against its free area, not against its capacity under the
  partial blockages (review row Y10). On L13 the columns read 0.54, 0.57, 0.48, 0.62 and 0.63 against 0.72 (K2).
- Eight mutants of the fixed draw survive at both grades (F19, F20). Mutant 2 (``record_count[27]`` stuck at 0)
  needs 2^27 records. Mutant 14 inverts the clock of one register-file byte gate, which writes the byte half a cycle
  early, and no port shows it. Mutant 27 (merge-log entry 2 without its reset) and control mutant 95 (entry 19
  written whenever the log count points at it) touch only an entry at or above the count, which the gap pass never
  reads. Control mutant 93 changes the lockstep's ``line_incoming`` term, which adds one cycle at delays above 0,
  within the latency bound. Control mutant 94, the emitter's idle term in the flush step, looks unreachable, which
  was argued from the RTL, not proved. Control mutant 96 changes only the undefined read data of a coefficient
  write, and control mutant 99 takes the inbox end marker as a background pixel, which causes extra label reads
  only.
- No bench run opens the gate of inbox entry 23 (K2, ``make gate-cover``). The entry looks unreachable while
  ``INBOX_READY`` is 12, but this is measured, not proved.
- The bench's twelve runs took 33.3 s together at 8.51 ns (F19) and 29.1 s at 7.5 ns (F20), and up to 39.1 s in T3,
  against the 40 s that sign-off allows. The locked bench can't be cut, so ``make signoff`` runs nothing beside a
  sign-off and leaves it one core.
- The bench's check of ``pready`` and ``pslverr`` just after ``presetn`` falls starts once the power-on pulse has
  released the resets, because a reset synchronizer that powers up asserted gives its flops no edge at that first
  fall (T2).
- 403 of 31,395 compare points of sign-off's RTL-to-netlist comparison rest on 20,000 random cycles, not a proof
  (F19): the resamplers' multiplier products and accumulators, the normalizers' partial products and the
  ``mean_scaled`` bits.
- The SRAMs are black boxes in DRC and LVS. The kit's density rules are not part of sign-off. They failed on release
  1.0 (D2) and were not run on the compact part, so the chip's fill pass must cover the block on every layer.
- No spare is used in the compact part's layout (0 of 638, K2). No spare flop has been used or spliced into a
  chain, the spare flops are never reset and stay unknown until clocked, and whether a pair of spare inverters gives
  enough delay for a hold fix in metal is unchecked. The floorplan check keeps its own copy of the spare tables of
  ``flow/spares.tcl``, and a unit test fails when the two differ.
- The synchronizer MTBF (K1, K2) comes from ngspice runs of the kit's cell netlist without layout parasitics or
  mismatch, at the slow and typical corners only.
- The extraction rules are nominal. The hand-off SPEFs and the flow's own timing scale every capacitance by 1.12 and
  0.88, as sign-off does, and leave resistance as extracted. Power leaves out glitches.
- The timing models' clock-to-output arcs carry no derates, so the chip must apply the block's 5% derates to them.
  No ``shift`` model is written. The port timing at the pins, counted from the clock at each pin, was measured on the
  standard part only, where the clk_core outputs missed their budgets by up to 0.41 ns at 133 MHz.
- The hand-off SDCs name the reference pin that sign-off picks with both corners loaded, while sign-off
  times each corner in a session of its own. On release 2.0 the port slacks differed by up to 0.8 ps at the slow
  corner and 1.5 ps at the fast one. The compact part's difference was not measured.
- The core reset tree's buffers are sized by the span they drive, not by slew. Sign-off's slew check passes on every
  pin (F19).
- The power saving holds for the workload, which has no merges and no line waiting in the inbox. A scene with many
  merges draws more.
- A receiver stall that holds a group of closures back for five line ends or more loses the record order across line
  ends, because the labeler's line codes are kept modulo 7. The interface states this, and case ``long_stall``
  checks that every record still leaves exactly once.
- Two faults of the slip crossing pass the unit bench (U1): a core synchronizer and an acknowledge synchronizer that
  reset to 0. A line that lost samples keeps its pixel count and order, but its scores are undefined from the loss
  on, and ``slip`` does not say which line lost samples.
- The longest lossless clk_core stop is measured on the lane receiver alone (K2, ``make core-stop-sweep``): 43.01 ns
  at the worst of 40 phases at 8.51 ns and 45.00 ns at 7.5 ns, 24.50 and 27.50 ns after the reasoned allowance for
  synchronizers that resolve one edge late. The whole block was not swept.
- The bench's clocks keep the interface's stop rules, but no checker watches them, and no gate-level run with timing
  was made. A task that ends on a falling edge of clk_core, followed by ``rst_n`` in the same time step, races in the
  bench and is avoided rather than removed.

Release 2.1
-----------

Release 2.1 changes two things that software sees, in metal only on release 2.0's routed database:
``ERROR.line_timeout`` is set only by a timeout signalled while a channel's active enable is 1, and ``ID`` reads
0x50504302 (``doc/interface.rst``). Release 2.0's sources and scripts are unchanged, so ``make route`` still rebuilds
its database, and the change lives in ``eco/``:

- ``eco/rtl.patch`` and ``eco/tests.patch`` change a copy of the sources (``make eco-source``). The bench patch adds
  the ``line_timeout`` test, a unit bench of the flag, a ``presetn`` sweep that catches control mutant 91 at both
  grades, and lane clocks that restart with half a period low after a hold. The new checks fail on release 2.0's RTL
  on the release's seven checks alone (T2).
- ``eco/rectify.py`` compares the synthesized patched netlist with the routed one and finds, for each changed
  register, a pin of its cone that one or two spare gates on existing nets correct. ``eco/spares.tcl`` maps the six
  gates to spares of ``delay2`` and ``regs_0``, takes their inputs off the ties and moves three pins. The edited
  netlist is proved equal to the patched RTL before ``eco/route.tcl`` reroutes the 14 nets whose pins changed, with
  fill cleared only around them and antennas cured by bridges. No cell is added, removed, resized or moved (E3).
- ``signoff/pteropod_eco.toml`` (8.51 ns) and ``signoff/pteropod_eco_133.toml`` (7.5 ns) include their grade's locked
  limits unchanged and ``signoff/pteropod_eco_common.toml``, which holds the ``[frozen]`` table against release 2.0's
  routed DEF (ports, pins, pin order, outline, base layers and the clock trees, with no exception) and the ECO's
  targets.
- ``make eco-equivalence-previous`` shows that the ECO's routed netlist is not equivalent to release 2.0's RTL, and
  a register-by-register sweep of release 2.0's and the ECO's routed netlists finds exactly ``error_flags[7]``,
  ``read_data[0]`` and ``read_data[1]`` different, with no point undecided. ``make eco-masks`` lists the changed
  masks: Via1 to Via4 and Metal2 to Metal5.
- Every own check runs on the ECO's database: the floorplan check on the routed DEF, in which a used spare counts as
  logic, the spare report with its used spares, both scan shift simulations through the ECO's routed netlist, the
  four-state check with the patched bench, and the clock, Gray bus, hand-off and gate enable checks, the timing
  through the spares and the MTBF at both grades.
- The hand-off SDCs of both grades no longer source the sign-off command's helper file. The port references that it
  computes are written out, and ``make check-handoff`` reads each SDC in a session with the hand-off views alone.
- The README keeps the design, one picture, the targets, the status, the release table, the tools, the test
  command and the build targets. The release notes and the open items moved here.
- ``make signoff`` builds release 2.0 and the ECO and signs off both grades of the ECO, with every own check on the
  ECO's database. Release 2.0's own two sign-offs and checks run only with ``BASE_SIGNOFF=1``, because its commit
  signs it off and four whole sign-offs of up to 40 minutes here, and longer on a slower machine, would not fit a
  working session. ``RELEASE=1`` runs the sign-offs with the release bars.

Release 2.1 is commit 711dfcd. ``make signoff RELEASE=1`` on a clean clone of it, with ``build/`` and ``HOME`` empty
and the specification's lock beside it, passed every step in 82 minutes (M11): release 2.0's database with its
routed DEF unchanged, the ECO with E3's DEF, both ECO sign-offs with the release bars and the records of F17 and F18
compared (``SIGNOFF PASS``, 31 checks each), and every own check on the ECO's database at both grades. A first such
run (M10) stopped at the 7.5 ns sign-off, because ``make eco`` did not write the copy's 133 MHz design description.

Release 2.0
-----------

We changed the following:

- A second configuration, ``signoff/pteropod_133.toml``, signs the same netlist, DEF and GDS off with clk_core at
  7.5 ns and the 133 MHz grade's locked limits. ``constraints/func.sdc`` takes the period from ``CORE_PERIOD`` and
  sets the setup uncertainty to 3% of it, so both grades read one constraint file. ``design_133.json`` is
  ``design.json`` with clk_core's period at 7.5 ns, written by ``scripts/grade_design.py``, and a unit test fails on a
  stale copy. The configurations share ``signoff/pteropod_common.toml``.
- Synthesis and the layout are closed at 7.5 ns. Run R6, release 1.3's flow with only the period changed, failed 70
  SRAM reads by up to 0.072 ns and left 2 tracks of Metal2 overflow. Each SRAM read port with at most 56 capture
  registers now has a clock cluster built before the tree, so the macro leads its registers by one leaf buffer on a
  shared branch. A flow stage builds the core reset's tree of 1,318 buffers in five levels in place of repair's
  chains. Partial blockages along COEF2's west end cleared the overflow (R7). No RTL changed, and
  ``make equivalence-previous`` against release 1.3's RTL passes with no point changed.
- The spare stage keeps a unit's clusters 110 um apart and moves a cluster that a second trial placement leaves
  among too few cells of its unit. ``make spare-pairs`` writes the plan's table of release 1.2's change in metal
  from the routed DEF.
- ``make check-clocks`` lists every SRAM clock pin against its capture registers, with read, write and input hold
  slack, and fails on a lag over 0.1 ns. The own checks that read the constraints run at ``GRADE=8.51`` or
  ``GRADE=7.5`` in folders of their own, and ``make signoff`` runs both sign-offs, one after the other, and those
  checks at both grades.
- The hand-off has an SDC and timing models for each grade, and ``make check-handoff`` runs at each. At 133 MHz the
  clk_core outputs take about 0.4 ns more at the pins than their budgets, counted from the pin, so the chip must
  balance its clk_core tree to the block's insertion in that grade (``doc/integration.rst``).
- ``tools/repro/clock_restart`` reproduces run U2's simulator behaviour in a bench of two flops, and review row V1
  and the U2 record now say that release 1.2's bench clock kept the clock stop rules.
- The grade plan was reviewed from the requirements, plan and interface alone, and rows W1 to W15 of
  ``doc/design_review.rst`` record the cases and the run that covers each.

Release 2.0 is commit 5516dc1. ``make signoff`` on a clean clone of it, with ``build/`` and
``HOME`` empty and the specification's lock beside it, passed every step in 80 minutes (M8): synthesis, the layout,
the hand-off views of both grades, the whole sign-off of each grade one after the other (``SIGNOFF PASS``, 30
checks each, lock and record compared with F14 and F13), both scan shift simulations, the four-state check, the
slip crossing's unit bench, the floorplan check, the equivalence with release 1.3's RTL, the clock gate coverage,
and the clock, Gray bus, hand-off and gate enable checks at both grades. Its routed DEF equals that of F13 and F14
(SHA-256 ab0e8dc7c0be). ``signoff run --release`` on M8's database passed at 8.51 ns (F15) and then at 7.5 ns
(F16), 30 checks each, with every figure equal to F14's and F13's. Later commits add the clk_core stop sweep (B2)
and the synchronizer MTBF check (K1), which read the unchanged RTL and layout, and change records and documents.
``make signoff`` on a clean clone of commit 4fa0f34, which holds both, passed every step in 96 minutes with the
same routed DEF and sign-off figures (M9).

Release 1.3
-----------

We changed the following:

- Release 1.2's ``eco/rtl.patch`` and ``eco/tests.patch`` are folded into ``rtl/``, ``constraints/`` and ``tb/``
  (commit 4b91be2), and ``diff -r`` shows the folded files equal to the copy that ``make eco-source`` wrote at
  commit 1410088. ``eco/`` keeps its scripts as the block's ECO flow on this base's routed database, and
  ``make signoff`` runs no ECO while ``eco/`` holds no patch. The release 1.2 ECO configuration and the CI steps
  that ran release 1.1's RTL are gone, and their runs (U1, E2, M6, F9) stay as records.
- ``make equivalence-previous`` now compares with release 1.2's RTL and passes with no point changed, because release
  1.3 changes no RTL. Its wrong case ends with a trace on the 23 inbox gate inputs.
- The bench rebuilds the clk_core stop that had fired ``a_emit_has_window`` in a draft of release 1.2's case, U1's
  five variants, stops in each cycle of a line end, lane clocks held in mid-line, ``rst_n`` right after a lossy
  stop and an APB access across a clk_core stop, all inside the ``lane_errors`` run. The new parts failed on the RTL
  with release 1.2's bench clock (commit 30a397a): clk_core rose in the time step in which a hold was released, and
  Verilator dropped that edge for the flops on clk_core while those behind the channel gates took it (U2). That clock
  kept the interface's clock stop rules, so the fault lay in the simulator's scheduling and not in the clock's shape;
  ``tools/repro/clock_restart`` reproduces it in a bench of two flops. The bench clock now gives half a period low
  after a hold, and the interface states the clock stop rules that the chip must keep and what a line that lost
  samples carries.
- 38 spare clusters, 638 logic cells with 240 tie cells, stand among the units' logic in proportion to their cells,
  with a lane kit beside each receiver that covers release 1.2's whole change in that lane (``doc/plan.rst``, Spare
  cells). They are placed before global placement by ``flow/spares.tcl``, tied, left out of every chain, clocked on
  their area's clock, and listed by ``make report-spares``. They cost 1.86 mW on the workload and leave timing,
  skew and IR drop within their limits (P5).
- A partial blockage at ALN1's north-east corner keeps the ties of its constant pins apart, which removed the one
  track of Metal2 overflow that the folded sources left there.
- The plan and interface were reviewed from the documents alone, and rows V1 to V16 of ``doc/design_review.rst``
  record the cases and the run that covers each.

Release 1.3 is commit a08fdb2. ``make signoff`` on a clean clone of it, with ``build/`` empty, passed every step
in 60 minutes (M7): synthesis, the layout with its spare stage, the hand-off views, the whole sign-off with the
kit's extra DRC rules (``SIGNOFF PASS``, all 5 goals, record compared with F10's), both scan shift simulations, the
four-state check, the slip crossing's unit bench, the clock, Gray bus, floorplan and hand-off checks, the equivalence
with release 1.2's RTL, the clock gate coverage and the gate enable report. ``signoff run --release`` on that
database passed with all 5 goals and the record compared (F11). Later commits change only records and documents.

==========================================  ======================  ======================
figure                                      release 1.2 (M6)        release 1.3 (F10, P5)
==========================================  ======================  ======================
power on the workload, typical corner       51.79 mW                53.49 mW
setup slack, func slow / shift slow         +0.872 / +2.206 ns      +0.905 / +1.948 ns
hold slack, func fast / shift fast          +0.048 / +0.048 ns      +0.025 / +0.025 ns
placed cells, standard cell area            54,307, 1,117,055 um2   65,737, 1,137,041 um2
spare cells (logic and ties)                none                    878 in 38 clusters
clk_core insertion / skew, slow             1.707 / 0.377 ns        1.816 / 0.379 ns
lane sinks, each lane                       140                     145
worst Gray bus, launch to sync / skew       0.995 / 0.606 ns        0.464 / 0.114 ns
static IR drop, worst rail                  0.128%                  0.128%
==========================================  ======================  ======================

Release 1.2
-----------

We changed the following:

- Release 1.1 passed each lost sample to clk_core as a toggle, so two losses between two core edges cancelled. Two
  benches showed it on release 1.1's RTL (U1): a unit bench of the crossing found 5,217 losses reported late at a
  third of the lane clock, and the bench's ``lane_errors`` run read ``ERROR 0000`` with every lane three times
  faster than clk_core.
- Each lane now holds a lost sample in a pending bit until a request, synchronized to clk_core, is acknowledged
  back through a second synchronizer (``doc/plan.rst``, Slip crossing). ``slip[c]`` is set at most 8 lane plus 13
  core periods after the loss, once both clocks run (``doc/interface.rst``). Rows K1 to K17 of
  ``doc/design_review.rst`` record the review of that plan.
- The change was an ECO on release 1.1's routed database: 45 cells added, 26 removed, none moved or resized and 164
  nets rerouted, held to release 1.1's database by its own sign-off's ``[frozen]`` table (E2, M6).

Release 1.1
-----------

We changed the following:

- W1 split release 1.0's power by class, unit and register group. The flops and the clock tree drew 53.8 of the
  69.75 mW, and the labeler's label table, inbox and merge log (2,733 flops, 13.7 mW) loaded in almost no cycle.
- The labeler gates the label codes in 64 groups of 8 labels and each of the 24 inbox and 32 merge-log entries on
  its own, 120 gates in all, each behind ``clock_gate`` with ``scan_en`` as test enable (``doc/plan.rst``, Clock
  gating). The plan was reviewed from the specification alone, and rows G1 to G18 of ``doc/design_review.rst``
  record the cases and the run that covers each.
- ``make equivalence-previous`` proves the gated netlist equal to the release 1.0 RTL with each gate read as its
  flops' enable (E1). ``make gate-cover`` shows 299 of the 300 gates opening in the bench runs (C2).
- The layout moves each gate to the centre of its registers unless they spread over more than 600 um, which kept
  clk_core skew at 0.377 ns (C1, C3, C4). ``make report-gates`` gives every enable's slack, at least 1.454 ns.
- The gated netlist drew resampler 2 away from its COEF macro's pin side, which the floorplan check caught in M3. A
  30% placement blockage on the strip south of COEF2 brings 75% of its cells beside the macro back north (C4).
- The scan shift simulation runs in the team's simulator (S5).

Rebuilds of releases 1.2 to 1.0
-------------------------------

Release 1.2 is commit 1410088. Its layout is release 1.1's routed database with the ECO of that commit's ``eco/``
applied, and ``make signoff`` on a clean clone of it passed every step in 94 minutes (M6), with both sign-offs
``SIGNOFF PASS``. ``signoff run --release`` on the ECO configuration passed on M6's database (F9). Release 1.1 is
commit 48e22be, which ``make signoff`` rebuilt and signed off in 50 minutes (M4, F7). Release 1.0 is commit a327f38,
57 minutes (M2, F6). The chip's side of the hand-off is in ``doc/integration.rst``.

Open items of release 2.1
-------------------------

These weak points stay open in release 2.1, the standard part, where release 2.0's items are kept unless 2.1 closed
them:

- Release 2.1's ECO, in metal, is new (E3):

  - The rectification is found on random patterns and proved afterwards. It tries one pin per changed register with
    up to two gates, so a larger change would need a deeper search or hand work.
  - The deskew's OR of the active enables now drives about 420 um of wire to the ``delay2`` spare from a
    ``nand3_1``, and the clock gate enables of lane 1's skew FIFO lost 0.54 ns of setup slack (+0.250 ns at 7.5 ns).
    The ECO may not resize that gate.
  - The fill in the 14 cleared boxes was drawn again by the flow's fill, which does not meet the kit's density
    rules (D2).
  - ``model/pteropod_model.py`` still sets ``line_timeout`` at every timeout. The patched bench leaves bit 7 out of
    the model's expected flags for the stopped scan, and the rule is checked by the bench's own checks and the
    unit bench. When the change is folded into the sources, the model needs the rule.
  - The patched bench's check of ``pready`` and ``pslverr`` just after ``presetn`` falls starts once the power-on
    pulse has released the resets, since a reset synchronizer that powers up asserted gives its flops no edge at
    that first fall (T2).
  - The patched bench's runs take 32 to 37 s together, near sign-off's 40 s.

- Release 2.0's bench, which its commit signs off, still catches 14 of 20 control mutants at 7.5 ns (F16), and
  mutant 91 (``u_apb.start`` stuck at 1) survives there. Release 2.1's bench catches it at both grades with a
  ``presetn`` sweep over the core's copy of a write, and reaches 15 of 20 at both (T2).
- Eight mutants of the fixed draw survive at 8.51 ns, the same eight as in release 1.1 and 1.2. Six are those of
  release 1.0.
  ``record_count[27]`` stuck at 0 needs 2^27 records. An inverted clock at one register-file byte gate writes the
  byte half a cycle early, which no port shows. The inbox end marker taken as a background pixel causes extra label
  reads only. The COEF macro's read enable during a write changes only the undefined read data of a coefficient
  write. The lockstep's ``line_incoming`` term adds one cycle at delays above 0, within the latency bound. The
  emitter's idle term in the flush step looks unreachable, which was argued from the RTL, not proved.
- Two survivors came with the gated merge log, and neither changes a port. Merge-log entry 2 without its reset, and
  entry 19 written whenever the log count points at it, touch only an entry at or above the count, which the gap
  pass never reads (assertion ``labeler_log_read_written`` in every bench run). The second opens its gate more often,
  so its only effect is on power.
- No bench run opens the gate of inbox entry 23 (C2). The inbox stayed at 20 entries or fewer in every run, so the
  entry looks unreachable while ``INBOX_READY`` is 12, but this is measured, not proved.
- The power saving holds for the workload, which has no merges and no line waiting in the inbox. A scene with many
  merges draws more.
- A receiver stall that holds a group of closures back for five line ends or more loses the record order across line
  ends, because the labeler's line codes are kept modulo 7. The interface states this, and case ``long_stall``
  checks that every record still leaves exactly once.
- Two faults of the slip crossing pass the unit bench (U1). A core synchronizer that resets to 0 reports a loss
  already counted once more after ``rst_core_n`` alone, within the bound of that loss, which the bench allows. An
  acknowledge synchronizer that resets to 0 acts only in the first lane edges after a lane reset, while the buffer
  is empty and no loss can occur.
- A line that lost samples keeps its pixel count and order, but its scores are undefined from the loss on, and
  ``slip`` does not say which line lost samples. A defined outcome would need RTL that ends the line at the loss.
- The longest lossless clk_core stop is measured on the lane receiver alone, at the nominal lane period, with every
  synchronizer resolving on its first edge (``make core-stop-sweep``, B2): 43.0 ns at the worst of 40 phases at
  8.51 ns, 45.0 ns at 7.5 ns. The allowance of one period of each clock for synchronizers that resolve one edge late
  is reasoned, not simulated, and leaves 24.5 and 27.5 ns; the interface tells sources to count on two lane
  periods. The whole block was not swept. The longest lane clock stop that the skew FIFOs absorb is not stated. No bench run drops a
  line-sync sample, combines a loss with delay 32, or resets a lane with ``LINE_TIMEOUT`` at 0; these outcomes are
  stated from the RTL and unit simulations (V2 to V7).
- The bench's clocks keep the interface's stop rules, but no checker watches them, and no gate-level run with
  timing was made. A task that ends on a falling edge of clk_core, followed by ``rst_n`` in the same time step, also races in
  the bench, and is avoided rather than removed.
- The 12 bench runs take 23 to 29 s together on a quiet machine, but one sum reached 40.5 s under load, over the
  40 s that sign-off's help asks for. The locked bench can't be cut, so ``make signoff`` runs nothing beside a
  sign-off and leaves it one core (``tools/README.rst``). Sign-off's bench check took 41 s of wall time in F13 and
  42 s in F14, and passed.
- The lane clock processes of release 2.0's bench raise the first edge after a hold in the time step of the
  release, which ``tools/repro/clock_restart`` shows Verilator can drop. Release 2.1's patched bench restarts them
  with half a period low, as clk_core's process does; the locked bench in ``tb/`` keeps the old pattern.
- Release 2.1 uses six spare gates. No spare flop has been used or spliced into a chain, and the lane spares stand
  88 to 255 um from the release 1.2 logic they could replace in release 2.0's layout, with the timing of such
  wires unchecked. A hold fix in metal would use a pair of spare
  inverters, and whether that pair gives enough delay is unchecked. The spare flops are never reset and stay
  unknown until clocked. The floorplan check keeps its own copy of the spare tables of ``flow/spares.tcl``, and a unit
  test (``tests/test_spare_tables.py``) fails when the two differ.
- 403 of 31,395 compare points of sign-off's RTL-to-netlist comparison rest on 20,000 random cycles, not a proof
  (F13 to F16): the resamplers' multiplier products and accumulators, the normalizers' partial products and the
  ``mean_scaled`` bits.
- The SRAMs are black boxes in DRC and LVS. The kit's density rules are not part of sign-off. Run once on release
  1.0 (D2), they fail: the platform's fill leaves Metal1 to Metal5 at 22.5 to 34.9% against a 35% minimum, the block
  holds no Activ fill (32.9%), and TopMetal2 is left to the chip's straps. The chip's fill pass must cover the block.
- The extraction rules are nominal. The hand-off SPEFs and the flow's own timing scale every capacitance by 1.12 and
  0.88, as sign-off does, and leave resistance as extracted. Power leaves out glitches.
- The timing models' clock-to-output arcs carry no derates, so the chip must apply the block's 5% derates to them.
  No ``shift`` model is written.
- The hand-off SDCs name, for each clock, the reference pin that sign-off's helper picks with both corners loaded.
  Sign-off times each corner in a session of its own, where the helper picks the pin nearest that corner's mean, so
  its port slacks differ from those of the hand-off SDC by up to 0.8 ps at the slow corner and 1.5 ps at the fast
  one (standard grade, ``func``).
- At 7.5 ns the flow's own worst path is resampler 2's product, +0.038 ns on its extraction, and sign-off's worst
  is an SRAM read at +0.143 ns. Input hold at COEF2's address keeps +45 ps, and the clk_core skew of 0.557 ns,
  which counts the clustered SRAMs' lead, keeps 43 ps below its limit (R7).
- The core reset tree's buffers are sized by the span they drive, not by slew; sign-off's slew check passes on every
  pin.
- The synchronizer MTBF (K1) comes from ngspice runs of the kit's cell netlist without layout parasitics or
  mismatch, with bounded rather than measured change rates and an allowance for the wire between the stages. At the
  slow corner the block's figure is 2.4e15 years at 8.51 ns and 1.4e11 years at 7.5 ns; the bar of 1,000 years
  still holds at 7.5 ns for a tau of about 150 ps against the simulated 102 ps. The fast corner was not run.
- At 133 MHz the clk_core outputs miss their budgets by up to 0.41 ns when counted from the clock at the pin; the
  block meets them from the mean arrival at its registers, as the constraints and sign-off count them.

``doc/design_review.rst`` lists the review cases and the run that covers each.

Repository
----------

==================  ==========================================================================
folder              content
==================  ==========================================================================
``rtl/``            SystemVerilog, one module per file; ``pteropod.sv`` is the top
``tb/``             the self-checking testbench, the unit benches of the slip crossing and the timeout flag, the
                    clk_core stop sweep, the scan shift and four-state benches
``model/``          the bit-exact reference model and the case generator
``tests/``          model unit tests; ``tests/cases/`` holds generated cases and bad inputs
``constraints/``    ``func.sdc`` and ``shift.sdc``
``flow/``           one Tcl script per layout stage, driven by ``flow/flow.mk``, and the compact part's layout
                    description ``flow/compact.json``
``scripts/``        the project's own checks (floorplan, clocks, Gray buses, hand-off views) and reports
``signoff/``        sign-off configuration, locked limits and the open items
``tools/``          everything that names the team's tools
``doc/``            specification, interface, integration notes and design review
``runs/``           run table and records of the runs that decided something
==================  ==========================================================================
