Pteropod specification
======================

Pteropod is the particle counter of the inspection head's readout chip. It takes three oblique-laser scatter channels
from their digitizers on the west edge, aligns them on line sync, delays and resamples each channel onto one 512-pixel
scan line, normalizes each channel against its own background, fuses the three into one score, labels connected
particles across lines and sizes each closed particle from its side-to-forward scatter ratio. Fused pixels and 64-bit
particle records leave on the east edge. The core runs at 117.5 MHz (8.51 ns), or 133 MHz (7.5 ns) in the faster grade
of the same layout (see "Speed grades"). The block is flat, one level named
``pteropod``, in IHP SG13G2 with ten SRAM macros.

The ports, registers and record formats are in the interface note (``doc/interface.rst``). This note gives the function to the bit, the timing of
the pipeline, and the physical plan.

Data flow
---------

.. code-block:: text

   lane 0..2 -> elastic buffer -> skew FIFO -> delay line -> resampler -> normalizer --+
                (clk_laneC|clk_core)  (deskew)     (ALN SRAM)   (COEF SRAM)              |
                                                                                        v
                                                          pix_* <- fusion <- sum of 3 channels
                                                                     |
                                                                     v
                                                 labeler (LBL, BLOB SRAMs) -> sizer -> rec_*

Every unit after the elastic buffers runs on clk_core. At most one aligned three-channel sample enters the delay lines
per core cycle, and at most one fused pixel leaves per core cycle. At the nominal lane rate of 100 MHz the lanes fill
about 85% of core cycles, or 75% in the 133 MHz grade.

Function
--------

Lane receiver
~~~~~~~~~~~~~

Each lane's data and sync are registered at the pins on the rising edge of the lane clock. The next lane edge writes the
13-bit word ``{sync, data}`` into an 8-entry elastic buffer. The write and read pointers are 4-bit Gray counts, and each
crosses to the other clock through a 2-flop synchronizer. A sample that finds the buffer full is dropped and sets
``slip``. Release 1.1 and earlier signal a slip by toggling a flag that is synchronized into clk_core. Release 1.2
passes it by a request and acknowledge handshake (see "Slip crossing" below).

The core side reads the buffer whenever it is not empty. The read is registered, so the word reaches the deskew one cycle
after the read. The read comes at most four core periods after the lane edge that writes the word.

Deskew
~~~~~~

Each lane feeds a 16-entry skew FIFO of 13-bit words. A word that finds its FIFO full sets ``skew_overflow``. In a
line the new word is dropped. While hunting the head is dropped instead, so that a stale line sync left by a lane that
stopped or was reset cannot hold the alignment a line out of step. The deskew is either hunting or in a line, and uses the active enables (below).

- Hunting: every word ahead of the first stored sync of each enabled FIFO is dropped at once, and an arriving word
  without sync is dropped as well while its FIFO holds no sync. When every enabled FIFO has a head with sync 1, the aligned line starts and the
  first aligned sample is issued in that cycle. Dropping one word per cycle would leave a lane that ran ahead in the
  previous line behind for the whole next line when the lanes run at the core rate.
- In a line: an aligned sample (one word from each enabled FIFO) is issued in every cycle in which every enabled FIFO
  holds a word, up to ``line_length`` samples. The line then ends and the deskew hunts again, so the rest of the line's
  samples and the blanking are dropped. The first sample is always issued, so ``line_length`` 0 and 1 both give lines
  of one sample, which start and end in the same cycle.
- A head with sync 1 in any enabled FIFO after the first sample of a line ends the line at once. That is a short line
  and sets ``short_line``. The heads are kept for the next line.
- Disabled lanes are read and dropped. With no channel enabled, no line starts.

The assertion ``deskew_no_stall`` fails in any cycle in which the deskew is in a line, all enabled FIFOs hold a word, no
head ends the line, and no sample is issued. The assertion ``deskew_hunt_drained`` fails if, after a hunting cycle that
started no line, an enabled FIFO holds a head without sync, unless that FIFO was in lane reset or full with a word
arriving in that cycle.

Line timeout
  A counter counts core cycles since the release of the core reset, the last aligned line start or the last expiry,
  and is held at 0 while ``LINE_TIMEOUT`` is 0. When it reaches ``16 * LINE_TIMEOUT`` with no line starting in that
  cycle, it signals a timeout in the next cycle, abandons any line in progress (downstream units end the line with the
  pixels they have), and makes the labeler close every open particle and treat the stored labels as background. The
  counter then starts again. From release 2.1 the timeout sets ``line_timeout`` only if the active enable is nonzero
  in the cycle in which it is signalled. Release 2.0 and earlier set it at every timeout.

Staged configuration
  ``enable``, ``line_length``, ``delay``, ``pitch``, ``offset`` and the thresholds are copied from the register file to
  their active copies in the cycle in which an aligned line starts, and in every cycle while the deskew is hunting.
  Every unit takes the active copy at its own start of that line, and keeps it for the line.

Delay line
~~~~~~~~~~

Each channel writes every aligned sample into its ALN macro (two-port 512x16, port A writes, port B reads) at address
``W mod 512``, where ``W`` counts the channel's aligned samples since reset. Bit 12 of the word is 0 and bits 15:13
are 0. A counter of the samples written since reset saturates at 512. The last 4 samples wait in registers and go
into the macro 4 samples after they arrive.

For aligned line ``L`` that starts at stream position ``S``, the resampler reads the stream from position ``S - d``
(``d`` the active delay), one sample per cycle at most, and never a position that is not yet written. A position earlier
than the first sample written since reset reads as value 0 with the *invalid* bit set. Each position is read from the
macro once. The read data is registered at the macro pins and then passes a 2-entry FIFO, so reads keep pace with writes
while the resampler is held by its output. A position that is arriving in that cycle, still in the registers or
being written is taken from there and the macro is not read.

A line that waits as pending behind the current one and starts at most two positions after the current line's last
sample is read on into the same FIFO, and at the handover the entries ahead of its first sample leave the FIFO head.
A line that starts in the cycle in which the previous one ends issues its first read in that cycle.

The macro write of position ``W`` overwrites ``W - 512``, 4 samples after ``W`` arrived, so a position can be read
until 516 later positions have arrived. A read further behind sets ``delay_overrun`` and returns the new sample.

Resampler
~~~~~~~~~

Each channel resamples its line with ``TAPS`` taps and 64 phases. Output pixel ``k`` of a line (``k = 0, 1, ...``) sits
at input position

   ``p(k) = offset + k * pitch``

in units of 2^-14 samples, with ``offset`` UQ0.14 and ``pitch`` UQ2.14 (0.875 to 2.0). Let ``i(k) = p(k) >> 14`` and
``phase(k) = (p(k) >> 8) & 63``. With ``x[j]`` the channel's samples of the line from ``j = 0`` (unsigned 12 bits) and
``C[phase][t]`` the signed Q1.10 taps of the coefficient word:

   ``acc(k) = sum over t = 0 .. TAPS-1 of C[phase(k)][t] * x[i(k) + t]``

   ``y(k) = sat16((acc(k) + 512) >>> 10)``

where ``>>>`` is an arithmetic shift and ``sat16`` saturates to a signed 16-bit value. The pixel's *invalid* bit is the
OR of the invalid bits of its ``TAPS`` samples.

A line of ``m`` samples has pixels ``k`` for which ``k < 512`` and ``i(k) + TAPS - 1 < m``. The three channels emit pixel
``k`` in the same cycle, once every enabled channel has its window for ``k``. A line ends for all channels at the
first ``k`` that some enabled channel cannot produce, as soon as that is known and at the earliest in the cycle in which
pixel ``k - 1`` is emitted, so no pixel waits for its line's end. One line can wait as pending behind the current one,
and the sync of a third ends the current line at once. A disabled channel produces 0 and does not hold the others.

The coefficient word of ``phase(k)`` is read from the channel's COEF macro (single-port 64x64) once per pixel and
registered at the macro pins. The window ``x[i(k)] .. x[i(k) + TAPS - 1]`` is kept in flops.

Noise normalizer
~~~~~~~~~~~~~~~~

Each channel keeps a mean ``mean`` (signed 16), a mean absolute deviation ``dev`` (unsigned 17) and two reciprocals,
``recip_next`` and ``recip`` (unsigned 21). All reset to 0. For each pixel ``y`` of a line:

   ``n = sat16((y - mean) * recip >>> 14)``

and the line accumulates ``sum += y`` and ``dev_sum += |y - mean|``. At the end of a line of exactly 512 pixels:

1. ``recip`` takes ``recip_next``,
2. ``mean`` takes ``sum >>> 9``, ``dev`` takes ``min(dev_sum >> 9, 2^17 - 1)``,
3. a divider computes ``recip_next = floor(2^20 / max(dev, 1))`` within 24 cycles.

Shorter lines leave the statistics unchanged. Line ``L`` is therefore scaled by the reciprocal of the deviation of line
``L - 2``, and a channel outputs 0 for its first two full lines after reset. A unit of ``n`` is 1/64 of the deviation.
A disabled channel outputs 0 and keeps its statistics.

Fusion
~~~~~~

The score is ``sat16(n0 + n1 + n2)``. The foreground bit uses hysteresis along the line, with ``fg(-1) = 0``:

   ``fg(k) = not invalid(k) and (score(k) >= high or (fg(k-1) and score(k) >= low))``

where ``invalid(k)`` is the OR of the enabled channels' invalid bits. The score and column go to ``pix_*``. The labeler
receives ``fg``, the column and one scatter value per channel, ``s_c = min(max(n_c >>> 6, 0), 255)``.

Labeler
~~~~~~~

The labeler finds the 8-connected components (particles) of foreground pixels over successive lines. A line of ``K``
pixels has background at columns ``K`` to 511, both for its own labels and as the previous line of the next line. For
each particle it keeps the area (pixel count, saturating at 65535), the smallest and largest column, and the sums of
``s_0``, ``s_1`` and ``s_2`` (each saturating at 65535). A particle is closed at the end of the first line that holds none
of its pixels, or at a line timeout.

Labels are 9 bits, and 0 is background, so 511 labels exist. The blob table holds one 96-bit entry per label in the
three BLOB macros (two-port 512x32):

=======  =======  ==========================================
macro    bits     field
=======  =======  ==========================================
BLOB0    8:0      the label itself
BLOB0    17:9     smallest column
BLOB0    26:18    largest column
BLOB1    15:0     area
BLOB1    31:16    sum of s_0
BLOB2    15:0     sum of s_1
BLOB2    31:16    sum of s_2
=======  =======  ==========================================

LBL (two-port 512x16) holds the label of every column of the previous line in bits 8:0.

Within a line the roots are frozen. For each column the labeler reads the previous line's label from LBL. That label
was a root when the previous line started, and if it lost a merge in that line the translation bank (below) gives its
root. A run of foreground pixels takes the first root that it touches among the three previous-line columns beside its
first pixel, or else a new label. Every other root that the run touches is logged as a merge pair with the run's
label. When the run ends, its area, column span and sums go into the entry of its label by an update. Each column's
label is written to LBL as the line passes.

An update reads the entry on port B at its issue, registers it at the pins, adds two cycles after the issue and
writes on port A in the next cycle. One update can issue in each cycle. The last three results are forwarded, newest
first, to an update that read before they were written, and a read of the label being written in the same cycle is
left out. The ports of the three BLOB macros are shared as follows:

==================  =======================================  ==============================================
user                port A (writes)                          port B (reads)
==================  =======================================  ==============================================
update              result, three cycles after the issue     the entry, at the issue
move                                                         the loser's entry, read ahead
emitter                                                      the closed label's entry
==================  =======================================  ==============================================

Port B takes, in this order, a run record that was put back a cycle, the emitter, a run record, a move's update and a
move's read ahead. A run record issues its update in the cycle in
which the run ends, or in the next one when the emitter reads in that cycle, and runs end at most every other cycle,
so a run record never waits longer. The emitter then keeps one record every eight cycles in dense lines. A new
label's first update starts from an empty entry with its own parent, so a freed label's old word is never read.

In detail, a run produces a pair at each of its pixels that has background above it and the first column of a
previous-line run above and to its right, when that run's root differs from the run's label. A pair with the same
run label and the same root as the last pair produced in the line is not logged again. A run that starts clear of a
comb of one particle therefore logs one pair, however many teeth it crosses, and three if another particle sits
between two of the teeth.

Pairs are joined while the line runs, in a union table of 32 entries. Both labels of a pair are roots, and the table
holds one entry for each root that has lost a join in this line, with the lower root of its class. In the cycle after
a pair is logged, each of its labels is looked up in the table, and if the two roots differ the higher one loses. It
takes a new entry, and every entry whose root it was takes the winner in the next cycle. Pairs come at most every
other cycle, so a lookup always sees the previous join. The pair's other root is touched in the cycle after it is
logged, which never starts a run, so every label of a class is open at the line end.

A line end passes the pipeline like a pixel. Two cycles after it leaves the last stage, the line's last join is in
the table, and the line closes: the table is copied into the translation bank in one cycle and starts empty for the
next line, the log starts empty, and the line steps. The table and the bank count their used entries, and only
entries below the count are looked up, so neither is cleared. While the next line runs, the bank maps each label read
from LBL that lost a join to its final root, and any other label is its own root. A line without joins translates
nothing. The first pixel after a line end waits in the inbox while the end is in the first five stages, so that its
labels are translated after the close. No close waits for anything else.

Each join also enters its loser and its winner at that moment in the move queue, 64 entries in join order. A move
adds the loser's area and sums into the winner's entry and widens the winner's column span. Moved in join order, a
loser's totals reach its winner before the winner's own move if it loses later in the line or in a later line, so no
entry needs its final root. A line's entries are moved from two cycles after its close, when its last run records are
written. A move reads the loser's entry on port B in a cycle without a run record, issues the winner's update in a
later such cycle with that entry as the addend, and then frees the loser in the label table. The next move's read
ahead may go while the free waits for the table, so a move takes two cycles when the ports are free. A read ahead of
a loser that is the winner of an update still in flight waits for that update. A move is done once its loser is
freed and the winner's update is written. In run T10 the 32 moves of a full log ended at most 115 cycles after the
close in the line-end cases and 190 cycles in ``merge_dense_0875`` at 8.51 ns, where a run ends every other cycle and
the emitter is busy. The queue's entries are written only at a join, each behind its own clock gate.

A label that lost a join is freed by its move, so the emitter never meets one. LBL may still name it in the line it
lost in, but the next line translates every such read through the bank, so a loser freed and taken again as a new
label in that line is never confused with its old self. The labels that line ``k`` touched last close at the close
of line ``k + 1``, the second line step counting line ``k``'s own close. From that step on the moves of line ``k``
count as old, and the emitter reads no label while an old move is not done. A timeout waits only for the line's run
records before it steps twice, and the emitter then waits for the moves. The first pixel of the line after a timeout
waits until both steps are done. A timeout that
ends a line ends it like a line sync first, so that line's joins are moved too. New pixels wait while the queue holds 57
entries or more, which leaves room for the pairs still in the pipeline. In run T10 it held at most 53, in
``merge_dense_0875`` at 8.51 ns, and 32 in every other case.

Roots that no run of the line touched are closed and passed to the sizer. A line end with no pixels steps the codes
too.

Each label keeps the index of the last line that touched it, modulo 7, and a label whose code is two lines old is
closed. The emitter takes one code at a time, oldest first, and reads its closed labels out to the sizer. A code that
is six lines old goes to the next line at the next line step. If its group still holds labels at that step, whether
they wait for the sizer or for moves, the table moves every label of the code to the next code in the same cycle, and
the emitter goes on with the joined group. The emitter's comparators select the labels, and every clock gate of the table opens for that cycle. A closed
label therefore never takes the code of an open line, so every closed particle leaves with no further line and no
line timeout, and ``records_pending`` stays high until the last one has gone to the sizer.

Records leave in the order of the line ends at which their particles close. A group still waiting five line ends
after it closed leaves mixed with the group of the next line end, in label order, and that joined group may join the
next one in turn. Records of line ends ``a < b`` therefore keep their order unless a record of ``a`` is still in the
blob table at line end ``b + 4`` (cases ``scan_end_stall``, ``sizer_backlog`` and ``long_stall``).

The log counts the logged pairs of a line, whether they join two classes or not, and holds 32. The 33rd logged pair
and every later one of the line are dropped, and each sets ``merge_overflow`` in the next cycle. The union table
cannot fill before the log. A root that only a dropped pair names is not touched by it, so it may close as a record
of its own. The labeler takes one pixel or line end per core cycle from a 24-entry inbox at its input. When the inbox
holds 12 entries the lockstep stops issuing pixels, which leaves room for the pixels already on their way (see Minimum
line gap). New labels are the lowest free label. When none
is free a run is treated as background, sets ``label_overflow`` and increments ``OVERFLOW_COUNT``.

Sizer
~~~~~

The sizer takes each closed particle's entry in the order in which the emitter reads it out and builds the record.
The scatter ratio is

   ``ratio = min(4095, floor((S_1 + S_2) * 256 / S_0))``, and 4095 when ``S_0 = 0``.

The calibration curve has 16 points ``(R_i, D_i)`` with ``R_i`` ascending and 15 slopes ``G_i`` (signed Q8.8). With
``i`` the largest index for which ``R_i <= ratio`` (``i`` at most 14):

   ``diameter = clamp(D_i + floor((ratio - R_i) * G_i / 256), 0, 4095)``

and ``diameter = D_0`` when ``ratio < R_0``. The record goes into a 4-entry FIFO in front of the ``rec_*`` register. The
sizer takes one closed particle every 10 cycles at most.

APB bridge and register file
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bridge holds the address, data and strobes of an access, and raises a request level that is synchronized into
clk_core. The register file carries out the access, holds the read data and error, and raises an acknowledge that is
synchronized back. The bridge then completes the access and drops the request, and the core drops the acknowledge in
turn (a four-phase handshake). The bridge takes a new access only once the request and the acknowledge are both
low, so the held words are stable from the rise of the request until the acknowledge has fallen. ``presetn`` clears
the bus side of the bridge but not the handshake. A request that it withdraws stays high until its acknowledge
arrives, and that acknowledge completes no access. A synchronized copy of the core reset clears the handshake and lets
the bridge end accesses at once while clk_core's domain is in reset.

Coefficient accesses use the COEF macro's port while the channel is stopped. The macro and its pin registers are
clocked whenever a coefficient access is pending, whatever the channel's clock gate does.

Clocks, resets and modes
------------------------

======================  ===========  ==================================================================
clock                   period       registers
======================  ===========  ==================================================================
clk_core                8.51 ns      datapath, register file, all SRAMs, core side of every crossing
                        (7.5 ns)     (133 MHz grade, see "Speed grades")
clk_lane0..2            9.998 ns     pin registers and write side of that lane's elastic buffer
clk_apb                 20 ns        APB side of the bridge
======================  ===========  ==================================================================

The five clocks are asynchronous. Every crossing is one of:

- the Gray write and read pointers of each elastic buffer (six 4-bit buses), through 2-flop synchronizers, with the
  buffer words as held data,
- the slip request of each lane into clk_core and its acknowledge back (the slip toggle in release 1.1),
- the reset release of each domain through its reset synchronizer, and the lane reset bits into the lane domains,
- the APB request and acknowledge levels, with the held address, data and read data,
- the core reset indicator into clk_apb.

``rst_n`` is asserted asynchronously everywhere but the APB domain and released through a 2-flop synchronizer in
clk_core and in each lane clock. ``presetn`` does the same for clk_apb. ``CTRL.lane_reset[c]`` joins ``rst_n`` at lane
``c``'s synchronizer and clears the core side of that lane's elastic buffer and skew FIFO. It is gated by ``scan_mode``.

Minimum reset lengths follow from the slowest clock that must see them. ``rst_n`` must stay low 100 ns, which covers the
two-stage synchronizers of clk_core and the lanes and the bridge's view of it through two clk_apb stages. ``presetn``
needs 60 ns, three APB periods. A lane reset is held by software, and an APB write takes longer than the four lane
periods that it needs.

In ``shift`` mode ``scan_mode`` and ``scan_en`` are 1, every clock port runs at 25 MHz, reset synchronizers are bypassed
and every clock gate is forced on through its test enable. There is no timed capture mode.

Clock gating
~~~~~~~~~~~~

Release 1.0 gated the register file, the deskew FIFO entries, the sizer's record FIFO and each channel's datapath,
with 180 gates in front of 3,943 flops. Its power on the workload was 69.75 mW at the typical corner (run M2), and
the flops and the clock tree drew 54 mW of it. The 5,643 flops that were clocked every cycle drew 4.5 to 5.4 uW
each whether they loaded or not, and 3,708 of them were in the labeler. Release 1.1 must draw at most 56 mW on
the same workload.

We measured how often each large register group changes from the workload's activity in the sign-off power check
of run M2 (the workload run with the lanes at their nominal period), as output toggles per 1,000 cycles and flop.
For the gated groups of 1.1 the table also gives the fraction of cycles in which their gates' enables are high in
the same run of the 1.1 netlist (run C1), and those enables are exactly the groups' load conditions in 1.0. The
flop counts are those of the layout's netlist, which keeps every register bit.

===============================  =====  ======  =================  ===================  ==========================
free-running group in 1.0        flops  mW      toggles per 1,000  enable high in 1.1   decision
===============================  =====  ======  =================  ===================  ==========================
label table codes                1,533  7.62    0.03               0.04% (group mean)   64 gates, one per 8 labels
labeler inbox                    624    3.15    0                  0                    24 gates, one per entry
merge log                        576    2.90    0                  0                    32 gates, one per entry
rest of the labeler              963    4.62    24                                      not gated in 1.1
delay lines, three               522    2.66    67                                      not gated
fusion                           399    2.15    80                                      not gated in 1.1
sizer arithmetic                 276    1.24    5.9                                     not gated in 1.1
lane elastic buffers, each       104    0.40    29                                      not gated in 1.1
===============================  =====  ======  =================  ===================  ==========================

The label table, the inbox and the merge log hold 2,733 flops and 13.7 mW but load in almost no cycle. The inbox
fills only while a line end drains and pixels keep arriving, and the merge log only when a line joins two labels.
Neither happens in the workload. These three groups are gated:

- Label codes are gated in groups of 8 labels (24 flops). The enable is the decoder's group select, so a group
  opens only in the cycle that writes one of its labels. Every writer of a code (allocation, touch, free, the pair
  touch and the timeout) goes through the table's single write port and that decoder. A gate per label would need
  511 gates of 3 flops, whose own clock power (about 1.9 uW each, the 1.0 gates' mean) and clock pins on the tree
  would cost about a fifth of the saving.
- Each inbox entry (26 flops) has a gate that opens on a push into it or on a take, which moves every entry one
  place towards the head.
- Each merge-log entry (18 flops) has a gate that opens when the log writes that entry. Release 3.2 replaces the log
  by the union table and the translation bank, whose 64 entries of 18 flops each have a gate that opens when the
  entry is written (a new loser or a new root in the table, the load at a line end in the bank).

Each gate's enable is the same signal that selects the load in its registers' next-state logic, so the two
cannot differ, and the next-state logic is that of 1.0. A gate therefore removes only edges in cycles that load
nothing. The saving we expect is the groups' 13.7 mW of flop power less 0.23 mW for the 120 new gates, plus about
2.5 mW of clock tree, because some 340 leaf buffers (about 7.4 uW each in run M2) no longer switch every cycle. That
gives about 53.8 mW, 2.2 mW under the goal. The saving holds for the workload at the nominal lane clocks, which has
no merges and no line that waits in the inbox, and shrinks on images that have them.

The other groups are left as they are. The delay lines and the fusion change at a high rate, so their gates would
stay open in many cycles. The rest of the labeler and the sizer change rarely, but their registers are many small
pipeline and accumulator fields, each with its own enable, and the goal does not need them. Gates on the lane buffers
would save about 0.35 mW per lane and add gated branches to lane trees that must stay within 1.5 ns of insertion.

Release 3.3 gates its new registers in the same way. Each of the move queue's 64 entries has a gate that opens
when a join writes it, each delay line's four held samples sit in a ring whose slots each have a gate that opens
when a sample is written into it, a delay line's line base opens only at a line start, and the labeler's move
issue, pick and queue count registers, the update's addend and the moved loser's entry have a gate each. An early
layout of release 3.3 with the queue's gates but without the other 20 drew 57.03 mW on the workload at 8.51 ns (run
P24c). With all but the last two it drew 56.01 mW (L24k). On L24m the last two gates' 164 flops draw 0.02 mW
instead of 0.78 mW, the clock tree 12.42 mW instead of 13.47 mW on a shorter placement, and the block 54.12 mW (F30).
L26m drew 55.88 mW (F34), 14.91 mW of it in the clock tree, and L27f draws 54.74 mW (F36), 13.67 mW of it in the clock
tree.

The gates are the kit's latch-based integrated clock gate behind the ``clock_gate`` wrapper, placed in the RTL. We
chose instances over gates inferred by synthesis because the test enable is wired to ``scan_en`` in the source, the
grain follows the decoder rather than a cost estimate, and the gates keep stable names for the layout scripts. In
shift mode ``scan_en`` holds every gate open, so every chain shifts through the gated flops. The gated flops keep
their asynchronous reset, which acts whether the gate is open or closed.

An enable must reach its gate before the rising edge at the gate, which comes earlier than at the flops by the
delay of the branch below the gate, about 0.4 ns for the labeler's gates at the slow corner. The enables come from
clk_core registers a few gates away, so the budget is the period less that branch, the gate's setup of about
0.25 ns and OCV. Hold at the gate has the branch delay as margin. The layout moves each gate to the centre of the
clock pins that it drives before legalizing, unless they spread over more than 600 um, and the tree builder then
builds a branch under each gate and balances it with the rest of the clk_core tree. Sign-off times every gate's
enable with the other paths, and ``make report-gates`` lists the slack and branch delay of each gate.

The equivalence check against release 1.0 (``make equivalence-previous``) reads each gate as the enable of its
flops and proves the gated netlist equal to the 1.0 RTL, so an enable that misses a load of 1.0 fails it. Scan
cannot detect a stuck-at-1 fault on an enable, because the registers then reload the value they hold, so those
faults count as untestable.

Latency and throughput
----------------------

Planned pipeline, from the elastic-buffer read of the sample that completes a pixel to the ``pix_*`` register, at delay
0 and pitch 1.0:

===============================  ======
stage                            cycles
===============================  ======
elastic-buffer read              1
skew FIFO                        1
delay line (bypass at delay 0)   2
resampler multiply and sum       3
normalizer                       2
fusion and threshold             2
transport to the east edge       2
output register                  1
total                            14
===============================  ======

The bound is 16 cycles, leaving 2 for the resampler's output backlog. The aligned stream runs at up to
100.02 / 117.5 = 0.851 samples per core cycle. At pitch 0.875 the output demand is 0.973 pixels per cycle, and a run of
8 back-to-back samples leaves at most 1.2 cycles of backlog. Pitches below 0.875 would make the backlog grow without
bound, which is why the pitch range stops there.

The testbench prints two figures:

==================================  ==================================================================  =====
figure                              definition                                                          bound
==================================  ==================================================================  =====
``FIGURE pixel_cycles_milli N``     core cycles per pixel times 1000, first to last pixel of a line,    1000
                                    worst capacity line. On capacity lines the lane clocks run at the
                                    core period with pitch 1.0 and delay 32 on every channel.
``FIGURE blob_cycles N``            core cycles per record over a burst of at least 64 closures with    10
                                    ``rec_ready`` high
==================================  ==================================================================  =====

Size
----

The plan counted about 33,000 cells at ``TAPS = 4``. The first synthesis of the full RTL gave 52,096 cells, so
``TAPS`` is set to 3, the accepted size nearest the plan. At ``TAPS = 3`` the netlist holds 48,651 cells, among them
8,651 flip-flops, 180 clock gates, 2,395 buffers and 14 ties, and 0.801 mm2 of standard cells (run S2). This is the
planned size from now on.

=====================================  =======
unit (run S2)                          cells
=====================================  =======
lane receivers and elastic buffers     1,789
deskew with skew FIFOs                 2,021
delay lines                            2,778
resamplers (3 taps)                    9,007
noise normalizers                      8,874
fusion                                 891
labeler                                16,256
sizer and record FIFO                  3,137
APB bridge and register file           3,263
resets, clock gates and top            635
total                                  48,651
=====================================  =======

Later synthesis keeps every register bit under its RTL name, so the synthesized netlist of release 1.0 held 53,963
cells with 9,586 flip-flops and 180 clock gates. Release 1.1 adds 120 clock gates in the labeler with their enable
logic, and its netlist holds 54,298 cells with the same 9,586 flip-flops and 300 clock gates.

The labeler is the largest unit. Its label table keeps a line code for each of the 511 labels, so that closing and
freeing need no bulk logic beyond one write enable term per label for joined groups, and it carries a 32-pair merge
log. Release 3.2 replaces the log's storage by a 32-entry union table and a 32-entry translation bank with their
lookups and the move engine, which take the synthesized netlist to 59,234 cells with 10,508 registers (run L23).
Release 3.3 adds the 64-entry move queue, four held samples and a pending read-on in each delay line, and their clock
gates, so the netlist holds 62,006 cells with 11,845 registers and 416 clock gates (run L24), of which the labeler
has 25,820 cells and 221 gates. Each normalizer holds a bit-exact 17 x 21 multiplier.

Limits of the configuration
---------------------------

Pitch
  0.875 to 2.0 (UQ2.14 0x3800 to 0x8000).

Line length
  512 pixels need ``i(511) + TAPS <= line_length``. At pitch 2.0 that is 1025 samples. A shorter line gives fewer
  pixels.

Delay and lag
  The delay line holds only samples that are still to be read. At equal pitches the read position trails the write
  position by at most the delay, so every delay from 0 to 511 is legal for every line
  that the interface allows. A line that starts right behind short lines starts its reads a few cycles late, which the
  4 samples held in registers cover. With unequal
  pitches the channels are held to one pixel rate, and the
  channel with the smaller pitch reads more slowly than its samples arrive. Over a line of ``m`` samples its read
  trails by up to ``lag = m * (1 - pitch_min / pitch_max)`` samples. With clk_core slower than its signed-off period, a pitch ``p`` below ``f_lane / f_core`` adds
  ``m * (1 - p * f_core / f_lane)`` samples of lag, and the rule counts it. The rule is ``delay + lag <= 511``. A
  violation sets ``delay_overrun``.

Minimum line gap
  No line needs a gap. The labeler takes a line end in one cycle, and only the next line's first pixel waits, while
  the end is in its first five stages. Its joins are moved during the lines that follow, and no line end or timeout
  waits for them. A line with pixels that ends at the next line's sync ends in the cycle of its last pixel, and the
  next line is read on into the same FIFO. At equal pitches no line therefore loses a sample, changes a record or
  misses a latency bound, at any delay from 0 to 511, with up to 32 logged pairs in every line.

  What limits line ends close together is their rate. The deskew spends a cycle on every line end beyond the line's
  samples, a short line with pixels keeps the lockstep about one cycle longer than its samples last, and the labeler
  holds the next line's first pixel for five cycles. Lines of a few samples that never pause would therefore fall
  behind, and the interface asks that over any four consecutive lines the line periods average at least 64 samples.
  At pitches below 1.0 a line has more pixels than samples, up to 1.143 at 0.875, and the labeler, which takes one
  pixel a cycle, keeps up with lines of ``m`` samples at 8.51 ns only while ``1.175 m >= 1.143 (m - 3) + 7``, that is
  ``m >= 112``. The interface therefore asks for every line period to be at least 128 samples at such pitches. In run
  T10 rows of lines of 24 samples with a line of 184 samples after every third one, at pitch 0.875 and 8.51 ns, filled
  the inbox to 12 and lost pixel latency, and lines of 112 and 128 samples did not.
  In run T10 rows of three lines of 1, 3, 8, 16 and 24 samples between lines at exactly that average kept every pixel,
  record and bound at delay 511 and both grades (``line_rule_edge``), and rows of five lines of 3 samples or twelve
  of 16 samples after full lines did not at 8.51 ns. The cases ``short_lengths``, ``short_rows``, ``short_rows_400``,
  ``joins_after_joins`` (three line lengths), ``timeout_moves`` (two delays, each grade), ``line_rule_edge`` and
  ``short_after_full`` check this with every latency bound, and the merge cases ``gap_merge_511``, ``gap_merge_100``,
  ``gap_merge_463``, ``merge_every_line``, ``merge_dense_0875`` and ``merge_short_after`` check it under many merges.
  Most other cases keep a gap of at least 84 samples, and the merge-overflow case 656.

  At pitch 0.875 the pixels leave at 0.973 per cycle, and a row of three lines of 3 samples after a full line, which
  the rule excludes, left the next line's first pixels up to one cycle after their bound at 8.51 ns in run T10.

Speed grades
------------

Release 2.0 adds a faster grade of the same block for inspection heads that scan faster. Both grades are one
layout and one GDS, signed off at each grade's clk_core period. Every other clock, port budget, mode and limit is
the same in both.

=========  ===============  =================  ==========  =================================
grade      clk_core         setup uncertainty  power       configuration
=========  ===============  =================  ==========  =================================
standard   8.51 ns          0.2553 ns          56.0 mW     ``signoff/pteropod.toml``
133 MHz    7.5 ns           0.225 ns           63.5 mW     ``signoff/pteropod_133.toml``
=========  ===============  =================  ==========  =================================

The constraints are one file. ``constraints/func.sdc`` takes the period from ``CORE_PERIOD`` (8.51 ns where it is
unset) and sets the setup uncertainty to 3% of it. Synthesis and the layout are closed at 7.5 ns, so the standard grade
gains about 1 ns on every clk_core path. The external port budgets stay in ns, so the internal budgets of ``pix_*`` and
``rec_*`` are 1.01 ns shorter in the 133 MHz grade, 0.98 ns once the smaller uncertainty is counted. Sign-off counts
them from the mean clock arrival at the port registers. At the pins the clk_core outputs of the 133 MHz grade take
about 0.4 ns more than their budgets, so the chip must balance its clk_core tree to the block's insertion in that
grade (``doc/integration.rst``, Port timing).

In cycles the design is unchanged, so latency and throughput follow the period. The aligned stream runs at up to
100.02 / 133.33 = 0.750 samples per core cycle, and the 16-cycle latency bound is 120 ns. The lane clocks keep their
100 MHz limit, so the pixel rate does not rise with the grade. What the faster grade gives is a shorter latency in ns
and more headroom for the core's work per line. The pitch floor of 0.875 keeps its reason from the standard grade.
At 0.750 samples per cycle a lower pitch would not build a backlog, but the range stays the same in both grades.
``LINE_TIMEOUT`` counts core cycles, so the same value times out 12% sooner in the 133 MHz grade.

A lane at 100 MHz fills its elastic buffer more slowly than clk_core empties it, so the buffers and skew FIFOs run
nearer empty than in the standard grade, as they already did there. The core side reads an entry only after its write
pointer has crossed, so running nearer empty costs nothing. The slip bound of 8 lane and 13 core periods is 177.5 ns at
7.5 ns against 190.6 ns at 8.51 ns.

The bench's capacity lines run the lanes at the core period, faster than the lanes' 100 MHz limit, so as to measure
the core's own rate in cycles. That is a test of the datapath, not a condition the chip may set up.

SRAM reads
~~~~~~~~~~

An SRAM read takes nearly the whole 7.5 ns period. From ``B_CLK`` to ``B_DOUT`` the kit's slow Liberty view of the
macro gives 6.58 ns, 6.9 ns with the 5% derate, and the capture register asks for 0.32 ns of setup. With the 0.225 ns
of uncertainty that leaves about 0.05 ns before the clock tree is counted. The tree of release 1.3 clocked the macros and their capture registers from branches that part near the
root, and the early and late derates of the unshared branches cost up to 0.2 ns. At 7.5 ns that gave 70 failing read
endpoints (run R6).

Each SRAM read port with at most 56 capture registers therefore gets a cluster of its own before the tree is built.
A buffer (``sram_clock*``, ``sg13g2_buf_8``) takes the macro's clock pin and drives it together with one leaf buffer
(``sram_capture*``, ``sg13g2_buf_2``) for every eight capture registers. The tree builder counts the time behind the
cluster and taps it early, so the capture registers arrive with the rest of the tree, the macro leads them by one leaf
buffer (about 0.15 ns), and both share the tree down to the cluster, where pessimism removal gives the common path
back. This covers the delay lines' read ports, both ports of the label table and the B ports of the three blob
stores, 8 ports in all. At a blob B port the updates, the moves and the emitter share one set of capture
registers. The COEF ports have 64 capture registers each and keep about 0.8 ns on their reads, so they
are left to the tree. A port that only writes (the A ports of the delay lines and the blob stores) has no capture
registers and no cluster. The lead moves described in ``flow/clock_tree.tcl`` also run on the COEF ports, and a
macro's clock pin passes a tree inverter only together with the one above it, so that its clock keeps its sense. ``make
check-clocks`` lists every SRAM clock pin with its arrival, its earliest capture register, the lead, and the worst
read, write and input hold slack. It fails where a macro lags its registers by more than 0.1 ns and wherever a read,
a write or an input hold misses, so a small lag that still fails the read is caught by the read slack.

The clustered macros are clocked one leaf buffer ahead of the rest of the tree, so their inputs (address, data and
enables, and the read addresses of the delay lines) lose that much setup and gain as much hold. Both are listed for
every port by ``make check-clocks``, on the layout with the clusters (run R7).

Core reset distribution
~~~~~~~~~~~~~~~~~~~~~~~

The core reset leaves ``u_reset_core`` through the scan bypass mux and reaches the asynchronous clear of 9,084 clk_core
registers. Through release 1.3 the flow left that net to repair, which grew chains of up to 35 buffers in series, and
in release 1.2 it held the block's worst path. A flow stage (``flow/reset_tree.tcl``) now builds a planned tree on the
placed design, between scan stitching and repair. It removes the buffers that timing-driven placement put on the
net (1,588 on the layout of R7), splits the sinks by location into at most eight groups at each level, and drives each group from a buffer at its
centre, sized by the span that it drives. Five levels serve 9,084 sinks, so every register sees the same depth, and
repair may neither resize nor rebuild the tree.

=====  =======  ===========================================  ============
level  buffers  cells                                        longest span
=====  =======  ===========================================  ============
5      1        ``buf_16``                                   1,777 um
4      3        ``buf_16``                                   1,615 um
3      18       16 ``buf_8``, 2 ``buf_16``                   914 um
2      144      131 ``buf_4``, 13 ``buf_8``                  499 um
1      1,152    1,041 ``buf_2``, 107 ``buf_4``, 4 ``buf_8``  414 um
=====  =======  ===========================================  ============

The release reaches the farthest register 4.62 ns after the clock edge, through the synchronizer, the mux and the five
levels, and keeps 3.97 ns of recovery at 7.5 ns on the routed layout (run R7). Recovery and removal are checked by
sign-off in both modes at both grades, and its slew check covers every pin of the tree. The reset lengths of the interface still hold at 7.5 ns, because ``rst_n``'s 100 ns covers
the two clk_core stages at either period and the two clk_apb stages of the bridge.

Floorplan
---------

The ten macros take 0.957 mm2:

=========  =====  ==========================  ==================
macro      count  type                        size (um)
=========  =====  ==========================  ==================
ALN0..2    3      RM_IHPSG13_2P_512x16        402.61 x 219.77
LBL        1      RM_IHPSG13_2P_512x16        402.61 x 219.77
BLOB0..2   3      RM_IHPSG13_2P_512x32        685.49 x 219.77
COEF0..2   3      RM_IHPSG13_1P_64x64         784.48 x 64.36
=========  =====  ==========================  ==================

Utilization is measured on the placed database with scan flops, after placement repair and before the clock tree, as
standard cells plus macros over the core area. The outline is a 2:1 rectangle with its long side west to east.

The core follows from the S2 netlist. Its 0.801 mm2 of standard cells grow by 0.126 mm2 when the 8,651 flops become
scan flops, and by about 5% in placement repair, to 0.974 mm2 (run P2). With 0.957 mm2 of macros, 53% needs a core of
3.64 mm2, which is 2,716 x 1,346 um at 2:1. The rows then need:

- north: ALN0 (403 um), the pin window, BLOB0 and BLOB1 (685 um each) with 40 um channels, 1,853 um of macros and
  channels, which leaves about 860 um for the pin window,
- south: ALN1, ALN2, LBL (403 um each) and BLOB2 (685 um) with channels, 2,054 um,
- band: 2 x 220 um of macro rows leave 906 um of height, in which the three COEF macros (64 um each) stand with
  their resamplers in the west half.

=======  ============================================================  =====================
row      west to east                                                  pins
=======  ============================================================  =====================
north    ALN0, pin window (clk_core, rst_n, APB), BLOB0, BLOB1         facing south
south    ALN1, ALN2, LBL, BLOB2                                        facing north
band     COEF0, COEF1, COEF2 in the west half, beside resamplers 0..2  facing their resampler
=======  ============================================================  =====================

- The lanes enter in the middle of the west edge. Each lane's receiver, elastic buffer and synchronizers sit together
  beside its pins.
- The resamplers sit beside their COEF macros, the normalizers and fusion in the middle of the band, the labeler between
  the BLOB and LBL macros in the east, with its merge logic under BLOB0, and the sizer and record FIFO at the east edge
  beside ``rec_*``.
- The register file and the APB bridge sit under the north pin window. Scan ports use the gaps of the south row.
- Channels between macros are at least 40 um.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 1c257d5. Its netlist (run S3, 53,963 cells) placed with scan at 1.073 mm2 of standard
cells, which with 0.957 mm2 of macros gives 365 rows at 53% and a die of 2,804.76 x 1,402.38 um (core 2,784.48 x
1,379.70 um). The floorplan keeps that outline from now on, and an RTL change needs a reason from a report, a review
or a failing test.

Power grid
----------

Metal1 followpins feed the rows. Metal5 straps (2.0 um at a 20 um pitch) run west to east across every SRAM and cross
its upright Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``). TopMetal1 straps (2.2 um at a 75.6 um pitch) run
south to north, carry the block's supply pins and take the vias of the chip's TopMetal2 straps. Signals use Metal1
to Metal5. TopMetal2 belongs to the chip. Static IR drop must stay within 3% of the supply on each rail, fed only at
the crossings with the chip's TopMetal2 straps, which the integration notes place at a 350 um pitch for each rail.

Clock trees
-----------

clk_core enters at the north pin window and is built as a balanced tree from a trunk to the die centre. Insertion must
be at most 3.0 ns and skew at most 0.6 ns over every flop and SRAM clock pin. Each lane tree stays inside its lane group,
with insertion to the port registers at most 1.5 ns and skew at most 0.5 ns. Because the lane inputs have only 1.0 ns of
minimum input delay against the clock at the pin, a lane tree over about 1 ns needs hold padding on the lane inputs.

The Gray pointer buses are placed with their launch and first synchronizer flops together. Bit-to-bit skew must be at
most 1.0 ns and launch to first synchronizer at most 4.0 ns, which the constraints bound with ``set_max_delay``.

Clock gates (``sg13g2_slgcp_1`` behind the ``clock_gate`` wrapper) gate the register file, the FIFO entries, disabled
channels and the labeler's label codes, inbox, union table and translation bank (332 gates in all). Their test enable is
``scan_en``. The kit marks the cell as not for synthesis, so each gate is placed in the RTL.

Test structures
---------------

Full scan with 12 chains: 8 on clk_core, one in each lane domain and one on clk_apb. No chain crosses a domain and none
ends on a synchronizer's first stage. SRAM BIST ports are tied off and ``A_DLY`` and ``B_DLY`` are tied to 1.

Slip crossing
-------------

Release 1.1 passes each lost sample to clk_core as a toggle of ``slip_toggle``, and the core pulses ``slip`` on
each edge that its 2-flop synchronizer shows. Two losses between two core samples cancel. That happens whenever the
core runs slower than the lane, for example at a third of the lane clock with two losses in every core period, and
when clk_core stops while a lane keeps writing into a full buffer. Release 1.2 replaces the toggle by a four-phase
handshake with a sticky pending bit on the lane side. Nothing else changes.

Lane side, on the lane clock and its reset:

- ``lost`` is high in a cycle in which a captured sample finds the buffer full.
- ``launch = !slip_request && !slip_ack_lane && (slip_pending || lost)``.
- ``slip_request`` rises on ``launch`` and falls once ``slip_ack_lane`` is high.
- ``slip_pending`` holds every loss that did not launch a request, and clears when a request launches.
- ``slip_ack_lane`` is the core's acknowledge through ``u_slip_ack_sync`` (2 flops, reset to 1).

Core side, on clk_core and its reset:

- ``slip_request_core`` is the request through ``u_slip_sync`` (2 flops, reset to 1).
- ``slip_ack <= slip_request_core || lane_reset``, reset to 1.
- ``slip <= slip_request_core && !slip_ack``, a one-cycle pulse that sets ``ERROR_FLAGS.slip[c]``.

A loss that arrives while a request is out waits in ``slip_pending`` until the acknowledge has fallen, so it is
never merged into a request that the core may already have counted. Each request gives at most one pulse, and
exactly one outside resets. Both
synchronizers and the acknowledge reset to 1 so that neither side starts a handshake from a stale level: after a
lane reset the lane waits for the acknowledge to fall before it raises a request, and after a core reset a request
that is still high is taken as counted. ``lane_reset`` is a clk_core level, so the core holds the acknowledge high
for as long as it lasts. A request that the core has half sampled when the lane reset starts then cannot produce an
acknowledge that the lane would take for the answer to its next request.

Bound. A level that changes at time ``t`` arrives at the first synchronizer stage by ``t + d``, where ``d`` is at
most the crossing's 4.0 ns bound. The stage may miss the first edge after that, so it holds the level one period
later, the second stage one more, and the register behind it one more: ``d + 3T`` per phase, with ``T`` the
receiving clock's period. In the worst case a loss comes one lane period after a request has launched, and waits
for that request's four phases (core sees it, lane sees the acknowledge, core sees the request fall, lane sees the
acknowledge fall) before its own request launches and reaches the core:

- ``d + 3Tc`` to ``slip_ack`` high, ``d + 3Tl`` to ``slip_request`` low,
- ``d + 3Tc`` to ``slip_ack`` low, ``d + 3Tl`` to the new request,
- ``d + 3Tc`` to the ``slip`` pulse and ``Tc`` more to the flag.

From the lost sample's write edge that is ``10 Tc + 5 Tl + 5 d``, 155.1 ns at the nominal clocks. We state the bound
as 8 lane periods plus 13 core periods (190.6 ns nominal). It covers the worst case at any clock ratio, because
``5 d = 20 ns`` is less than ``3 (Tc + Tl)`` for any lane and core periods at or above the signed-off ones. The bound holds from the time both clocks run, so a stopped clock only delays
the report. The interface note gives it as the specification. A clear of the flag in any cycle cannot hide a loss
after it, because that loss produces its own pulse later, and the register file's set wins over a clear in the same
cycle. A lane reset (``CTRL.lane_reset`` or ``rst_n``) clears ``slip_pending`` and the request, so a loss whose
request had not reached the core is dropped, and a loss after the reset is reported within the bound.

In shift mode the reset synchronizers are bypassed and ``CTRL.lane_reset`` is gated off, so the new registers shift
like any other. There is no timed capture mode. The paths from ``slip_request`` and ``slip_ack`` to the first
synchronizer stages are bounded only by ``set_max_delay``, like the Gray pointers.

The throughput and latency of the elastic buffer do not change. The crossing's two levels are bounded by
``set_max_delay 4.0`` to their first synchronizer stage, like the Gray pointers, with no hold relation.

Release 1.2 ECO
---------------

Release 1.2 is made on release 1.1's routed database (commit 48e22be, runs M4 and F7) and not as a new layout.
Release 1.1's sources and scripts stay as they are, so ``make route`` still rebuilds that database. The RTL and
constraint change is ``eco/rtl.patch`` and the bench change ``eco/tests.patch``, both applied to a copy under
``build/eco/src`` by ``make eco-source``. Release 1.3 folded both patches into the sources, so this section and the
ECO's configuration (``signoff/pteropod_eco.toml``) describe commit 1410088, which still builds the ECO.

The patch is found by comparing the netlist synthesized from the patched copy, with the project's synthesis
script, against the routed database's netlist (``eco/netlist_diff.py``). Registers pair by name. The two netlists
are simulated over the same 2,048 random patterns of registers and ports, so logic that synthesis has restructured
elsewhere still matches. A register that only one side has, or whose inputs are other functions, is changed, and
its fan-in is copied from the new netlist up to the first net that the database already has on the same registers
and ports. The equivalence check of sign-off then proves the result against the new netlist. For the change above
the comparison gives:

===============================  =====  =============================================================
cells                            count  what
===============================  =====  =============================================================
registers removed                12     per lane the toggle, the two synchronizer stages, the edge
                                        detector's register
registers added                  21     per lane the request, pending bit, two acknowledge stages,
                                        acknowledge, and the two synchronizer stages with reset 1
registers changed                3      ``slip`` of each lane, whose input becomes the AND of the new
                                        synchronizer output and the inverted acknowledge
gates added                      24     handshake logic and the inverters of the reset-1 registers
gates removed                    14     the toggle's XOR and the edge detector, which then drive nothing
===============================  =====  =============================================================

Synthesis and timing repair built the three lanes' old logic slightly differently, so the 14 removed gates are 5, 4
and 4 of the lanes' own and one repair inverter. Fillers
and other physical cells are not counted here or in sign-off's figures.

No spare cells were placed in release 1.1, so the ECO changes the base layers. A metal-only form of the same change
could keep the four registers that each lane loses, rewired: the toggle as the request, and the two synchronizer
stages and the edge detector with inverters at their input and output, which makes a reset-0 flop behave as a
reset-1 one. It would still have needed, near each lane's receiver, 3 spare lane-clock flops with asynchronous reset
(the pending bit and the acknowledge synchronizer) on a leaf of the lane tree, which the ECO would then splice into
the lane's chain (see "Using a spare" below), and about 10 spare gates (inverters, NOR2B, AND2, A21OI): 9 flops and
about 30 gates for the block.

Placement. The fillers are removed, every cell of release 1.1 is locked, and each new cell starts at the centre of
the cells that it connects to, or at the register that it replaces, before the detailed placer legalizes the new
cells alone. The fillers are then placed again. Sign-off's frozen check ignores fillers and holds every other cell of
release 1.1 to its place.

Clocks. No tree is rebuilt. Each new register is connected to the existing leaf net of its own clock that is
nearest to it and still has fewer than 8 sinks, which is the kit's fanout limit. The core-side registers take the
leaves of the registers they replace, which lose the same number of sinks. Each lane tree gains 3 sinks net
(4 added, 1 removed). The new lane registers are not port registers, but they join leaves that may also drive port
registers, so the lane trees' insertion and skew at their port registers (``make eco-check-clocks``) and the hold of
the lane inputs (sign-off's slack check) are measured again on the routed ECO. A miss would be mended by a hold
buffer on the failing path, which the cell target allows for, and not by changing the tree. Reset and scan enable
pins join the nearest net of their reset or scan enable tree with fewer than 8 loads.

Scan. The new registers keep full scan. Each takes the chain position of the register of its own clock that it
replaces: the lane-side registers follow one another in the position of ``slip_toggle`` in chain 8 + c, and on the
core side each synchronizer stage takes the place of the stage of the same name and ``slip_ack`` that of the edge
detector. Registers that replace a chain's last register are ordered so that a first stage is never last, and the
scan step stops if a chain would end on one. The chain report is written again for the scan shift
simulation.

Routing. Only the nets whose pins changed lose their wires and are routed again, by an incremental global route and
a detailed route that keeps every other wire where it can. The target allows for neighbours that the detailed router
rips up. Antennas are checked on the result, and the metal
fill is taken out before routing and drawn again by the final stage of the layout, which also writes the views.

Targets, derived before the first layout run:

=================  ======  ================================================================================
figure             bound   derivation
=================  ======  ================================================================================
cells_added        51      21 registers and 24 gates, and up to two repair cells a lane (antenna diode or
                           hold buffer)
cells_removed      26      12 registers and 14 gates
cells_resized      0       no timing repair on existing cells
cells_moved        0       every release 1.1 cell is locked
nets_rerouted      300     about 130 nets whose pins change (45 new, about 40 that lose pins, about 45 that
                           gain clock, reset, scan enable, data or chain pins), and as many neighbours again
                           that the detailed router may rip up
=================  ======  ================================================================================

The ECO's sign-off configuration (``signoff/pteropod_eco.toml``) has the same limits, modes and macros as release
1.1's, its constraints with the toggle's pair of exceptions replaced by one pair for the request and one for the
acknowledge, the two crossing entries of the handshake, these targets as goals and a ``[frozen]`` table against
release 1.1's routed DEF. The table keeps ports, pins, pin order, outline, placement and the clock trees. It
excepts the removed registers and gates, which placement counts, and the removed and added registers, which the
clock trees count as sinks. The added gates change neither.


Spare cells
-----------

The layout carries clusters of spare cells, so that a later logic fix can be made in metal only. Each cluster
stands among the logic of one unit and holds flops and gates whose inputs sit on tie cells and whose outputs are
open.

What a fix needs
~~~~~~~~~~~~~~~~

Release 1.2 is the one logic change so far. By the comparison of its netlist with release 1.1's
(``eco/netlist_diff.py``), each lane took:

==============================  =====  ====================================================================
cells in each lane              count  kinds
==============================  =====  ====================================================================
lane-clock registers            4      ``slip_pending``, ``slip_request``, ``u_slip_ack_sync`` stages 1
                                       and 2 (the two stages reset to 1)
clk_core registers              3      ``u_slip_sync`` stages 1 and 2, ``slip_ack`` (all reset to 1)
gates                           8      lanes 0 and 2: 3 ``inv_1``, ``nor2b_1``, ``and2_1``, 3 ``a21oi_1``;
                                       lane 1: 3 ``inv_1``, 2 ``nor2b_1``, 3 ``a21oi_1``
==============================  =====  ====================================================================

Synthesis maps every register to ``sg13g2_dfrbpq_1`` and builds a reset-1 register from a reset flop with
inverters at its input and output, so some of the inverters above belong to the five reset-1 registers. A typical
metal fix elsewhere needs inverters, NAND and NOR gates, an AND-OR, an XOR, a multiplexer, and flops with reset or
with set.

A fix that hangs a flop on another leaf of clk_core must not use the nets of the SRAM read clusters
(``sram_clock*`` and ``sram_capture_clock*``, see "SRAM reads"). They often have fewer than 8 loads, but the first
runs one leaf buffer ahead of the tree and the second carries only an SRAM's capture registers.

Kits
~~~~

The spare flops are the kit's scan flops with reset (``sg13g2_sdfrbp_1``) and with set and reset
(``sg13g2_sdfbbp_1``). An ECO can then splice one into a chain like any other register, and its ``Q_N`` saves an
inverter. A set flop gives a reset-1 register without the two inverters.

=================  ===========  =========
cell               logic kit    lane kit
=================  ===========  =========
``sdfrbp_1``       2            7
``sdfbbp_1``       1            2
``inv_1``          3            4
``nand2_1``        2            2
``nor2_1``         2            2
``nor2b_1``        1            2
``and2_1``         0            1
``a21oi_1``        2            3
``o21ai_1``        1            1
``xor2_1``         1            1
``mux2_1``         1            1
logic cells        16           26
tie cells          6            10
area               359 um2      829 um2
=================  ===========  =========

The lane kit covers the whole of release 1.2 in its lane (7 reset flops and the 8 gates) with two set flops to
spare. Its first four reset flops and one set flop are clocked by the lane clock, the other four by clk_core. The
areas include the ties (7.26 um2 each), and are 359.3 and 829.2 um2 before rounding.

The kits hold no buffer, delay cell or antenna diode, although release 1.2's cell target allowed up to two such
repair cells a lane. In a metal fix a hold miss is to be mended with a pair of the kit's spare inverters, or with a
longer wire, and an antenna fault with a layer change in the routing. Whether an inverter pair gives enough delay
for a hold miss at the lane inputs has not been checked.

Count and places
~~~~~~~~~~~~~~~~

A unit gets one cluster for about 1,600 cells of the synthesized netlist, and at least one. Every lane and the APB
bridge get one, so both clock domains of each lane and the APB domain are covered. The cell counts below are those of
release 2.0's netlist, synthesized for 7.5 ns, and give the same clusters as release 1.3's.

======================  ======  ========  =====  ===========================
unit                    cells   clusters  kit    flop clock
======================  ======  ========  =====  ===========================
``u_lane0..2``          610     1 each    lane   ``clk_laneC`` and clk_core
``u_apb``               294     1         logic  ``clk_apb``
``u_regs``              2,962   2         logic  clk_core
``u_deskew``            2,738   2         logic  clk_core
``u_delay0..2``         970     1 each    logic  clk_core
``u_resampler0..2``     3,220   2 each    logic  channel C's gated clock
``u_normalizer0..2``    2,990   2 each    logic  channel C's gated clock
``u_fusion``            1,391   1         logic  clk_core
``u_labeler``           19,628  12        logic  clk_core
``u_sizer``             3,200   2         logic  clk_core
total                           38
======================  ======  ========  =====  ===========================

The 38 clusters hold 638 logic cells, 1.2% of the 54,676 cells of the synthesized netlist without the ten SRAM
macros (synthesis counts 54,686 with them, and sign-off's ``synth_cells`` leaves them out), with 132 flops, and 240
tie cells, 15,061 um2 in all (1.4% of the placed standard-cell area). The resets, clock gates and top-level glue
have no cluster, because their cells lie under other units.

A spare is named ``spare_<cluster>_<n>``. The cluster is the unit's name without ``u_``, followed by ``_<k>`` where
the unit has several clusters (``labeler_3``). ``n`` counts the cells of the cluster made before it, in kit order,
ties included, because a tie is made when a pin needs one and the cluster's last tie of that level has 8 pins. The
ties are named ``spare_<cluster>_low<i>`` and ``spare_<cluster>_high<i>``, so the numbers of the spares skip a value
for each tie. In a lane cluster the reset flops are ``_0``, ``_3``, ``_4`` and ``_6`` on the lane clock and ``_7``,
``_8`` and ``_10`` on clk_core, and the set flops ``_11`` (lane clock) and ``_13`` (clk_core).

Connections
~~~~~~~~~~~

- Every input but the clock sits on a tie cell of its own cluster (``sg13g2_tielo`` or ``sg13g2_tiehi``), at most
  8 pins to a tie, which is the kit's fanout limit.
- D, SCD and SCE are tied low, so a spare flop shifts nothing and loads 0 at each clock edge. RESET_B and SET_B are
  tied high, inactive, so a spare flop is never reset (see "Unknown state" below).
- Outputs stay open. The ties drive only their cluster's spares.
- No chain runs through a spare. A spare on its own domain's chain would not need stitching when it is used, but an
  unused one lengthens the chain and loads ``scan_en`` and adds nothing to test, since its data input is constant.
  An ECO splices a used spare into a chain (see "Using a spare" below).
- The clock pin is on the clock of its unit before the tree is built, so every spare flop is a leaf sink.

The clock pin could instead be tied low, which costs no clock power but leaves the register unclocked. The
timer's ``check_setup`` reports such a flop as an unclocked register pin, and sign-off's ``constrained`` check
asks for a clean ``check_setup``, which no ``[[allow]]`` entry can waive. A tied-low spare would also need a clock
wire to a leaf with fewer than 8 sinks when it is used. On a leaf the spares cost the following, from sign-off on
the workload at the typical corner and the flow's clock check at the slow corner (runs R5 and P5):

==============================  =====================  =====================
figure                          without spares (R5)    with spares (P5)
==============================  =====================  =====================
clk_core sinks                  9,101                  9,215
lane sinks each, clk_apb sinks  140, 91                145, 94
power on the workload           51.63 mW               53.49 mW
clock power                     12.24 mW               13.39 mW
flop power                      23.87 mW               24.56 mW
static IR drop, worst rail      0.088%                 0.128%
clk_core insertion / skew       2.071 / 0.531 ns       1.816 / 0.379 ns
==============================  =====================  =====================

The spares add 1.86 mW, 3.6% of the block's power, and leave it 2.5 mW under its 56.0 mW goal. A clock gate per
cluster with its enable tied low would save most of it, but a spare flop used in an ECO would then need that gate
rewired too. We keep the spares on the leaves.

Placement
~~~~~~~~~

The spare stage (``flow/spares.tcl``) runs between the power grid and global placement. A second session on the
same database runs the placement stage's own global placement and writes each unit's cell centres, and is never
saved. A unit with several clusters is split by k-means, and each part's cluster aims at the densest 20 um square
of that part's own cells. Counted over every part, the density drew two parts of the labeler and of normalizer 1 to
the dense border between them, and their clusters stood 19 and 23 um apart. The cluster, two rows high, then takes the nearest spot where both rows are free, away from every
blockage and 30 um clear of every macro, so that none stands in a channel. The cells are FIRM, so the placer,
the legalizer, the tree and the fillers work around them. Spares and tie nets are marked don't-touch for repair.
The route stage's sweep of dangling cells passes them over, because their outputs have no net.

Unknown state
  A spare flop is never reset, so it powers up unknown and stays so until its first clock edge loads the tied-low D.
  The spares on a channel's gated clock get no edge while the channel is stopped, which it is from ``rst_n`` until
  it is first enabled or its coefficient words are reached, and stay unknown for that long. No spare output drives
  anything, so no unknown reaches a port or a control. The four-state check (``tb/xcheck_tb.sv``, ``make xcheck``)
  looks at the ports ``pix_valid``, ``rec_valid``, ``scan_out``, ``apb_pready`` and ``apb_pslverr`` alone, and runs
  on the RTL and the synthesized netlist, which hold no spares. A check that lists unknown registers of the routed
  netlist must leave out the instances named ``spare_*``.

Scan and test
  An unused spare is in no chain, its inputs are tied and its outputs are open, so its faults can be neither
  controlled nor observed. The project runs no ATPG. Where a fault coverage figure is made, the spares' faults
  (about 1.6% of the cells with their ties) are classed as untestable and the coverage is given over the testable
  faults, with the untestable count beside it. Unused spares do not change the shift or capture of any chain.

Using a spare
  An ECO that turns a spare flop into a register takes these steps:

  - its D, and SCD and SCE, leave their ties. D takes the function, SCD the chain net of the register before it,
    and SCE the nearest ``scan_en`` net with fewer than 8 loads,
  - RESET_B (or SET_B, for a set flop) leaves its tie for the nearest net of its domain's reset with fewer than 8
    loads, and the other stays tied high,
  - its clock stays on the leaf it has, and Q or ``Q_N`` drives the new loads and the next register's SCD,
  - the chain order is chosen as in release 1.2's scan step, with no chain ending on a synchronizer's first stage,
    and the chain report (``build/pnr/reports/scan_chains.txt``) is written again,
  - the scan shift simulation (``make scan-sim-routed``) runs on the new netlist and chain report, and where test
    patterns exist they are generated again.

  The kit has no buffer, so a net that already has 8 loads takes a pair of spare inverters or the next net of the
  same tree.

The floorplan check holds the placed DEF to this plan:

- every cluster is present with its kit and has at least 20 cells of its unit within 30 um of its centre
- no two clusters of one unit stand within 100 um of each other
- no chain passes a spare
- every spare input sits on a tie of its own cluster with at most 8 pins, gate inputs, D, SCD and SCE on a low tie
  and RESET_B and SET_B on a high one
- every spare flop is on the clock that its kit position gives: its lane clock, clk_core, clk_apb, or its channel's
  gated clock through that channel's gate alone
- spare outputs drive nothing

On the first layout of the 7.5 ns netlist the spare stage left the two clusters of normalizer 2 82.4 um apart, and
``labeler_4`` with 3 cells of the labeler within 30 um, because the placement after the stage drew the labeler away
from it. The stage now keeps a unit's targets 110 um apart and places a second trial with the clusters in place,
moving any cluster with fewer than 24 cells of its unit within 30 um (``labeler_4`` and ``deskew_1`` moved). On the
layout of release 2.0 the check passes, and the closest pair of one unit stands 159.8 um apart (``labeler_7`` and
``labeler_9``).

The check copies the kit and plan tables of ``flow/spares.tcl``, and nothing compares the two copies. ``make report-spares`` lists each cluster of the routed layout with its place and cells
(``build/pnr/reports/spares.tsv``).

Release 1.2 in metal
~~~~~~~~~~~~~~~~~~~~

Each register and gate of release 1.2 pairs with a spare of the same kind in its lane's cluster. A flop pairs with a
reset flop on its own clock, and a gate with a spare of the same function. The cells take their spares in the order
of the table, each the nearest one still free, and the distance is from the spare to the cell that it would replace,
both at their lower-left corners. The gates of the change are found from the registers. A gate belongs to it when
every load of its output is the D pin of a slip register (``slip`` included, whose function release 1.2 changed) or an
input of another such gate. ``scripts/spare_pairs.py`` (``make spare-pairs``) writes the table from the routed DEF,
and on release 1.3's layout it gives the table of that release in every name and distance. For the routed layout of
release 2.0, lane 0:

=====================================  ===========  ==================  ==========
release 1.2 cell                       kind         spare               distance
=====================================  ===========  ==================  ==========
``slip_pending``                       reset flop   ``spare_lane0_6``   106 um
``slip_request``                       reset flop   ``spare_lane0_4``   122 um
``u_slip_ack_sync.stage1``             reset flop   ``spare_lane0_3``   147 um
``u_slip_ack_sync.stage2``             reset flop   ``spare_lane0_0``   170 um
``u_slip_sync.stage1`` (clk_core)      reset flop   ``spare_lane0_7``   92 um
``u_slip_sync.stage2`` (clk_core)      reset flop   ``spare_lane0_10``  153 um
``slip_ack`` (clk_core)                reset flop   ``spare_lane0_8``   174 um
``_0458_``                             inv_1        ``spare_lane0_18``  92 um
``_0486_``                             nor2b_1      ``spare_lane0_26``  104 um
``_0494_``                             inv_1        ``spare_lane0_17``  112 um
``_0495_``                             inv_1        ``spare_lane0_16``  112 um
``_0822_``                             nor2b_1      ``spare_lane0_24``  96 um
``_0823_``                             a21oi_1      ``spare_lane0_31``  88 um
``_0824_``                             a21oi_1      ``spare_lane0_29``  96 um
``_0825_``                             a21oi_1      ``spare_lane0_28``  98 um
=====================================  ===========  ==================  ==========

Release 2.0's synthesis maps the change to other gates than release 1.3's. Lane 0 takes a second ``nor2b_1`` in place
of the ``and2_1``. Lane 1 has seven gates, one inverter fewer, because synthesis feeds its ``_0535_``
(``a21oi_1``) from an ``and4_1`` that also drives older logic. Lane 2 has the eight gates of the table in "What a fix
needs". Lanes 1 and 2 pair the same way. Their flops lie 146 to 255 um and 137 to 174 um from their spares, and their
gates 108 to 172 um and 104 to 167 um. The lane logic of release 1.2 sits between the receiver and the deskew, so the
wires of such an ECO would run up to 255 um on Metal2 to Metal5, where release 1.2's own cells landed within 44 um.
Their timing, the crossing's 4.0 ns bound included, is not checked here.

Release 2.1 in metal
--------------------

Release 2.1 changes two things that software sees. ``ERROR.line_timeout`` is set only by a timeout that expires while
at least one channel's active enable (``STATUS[2:0]``) is 1, and ``ID`` reads 0x50504302. The timer, the abandoned
line and the flush of open particles stay as they are. The change is made on release 2.0's routed database (commit
5516dc1, runs M8, F15 and F16) in metal only: every cell of the base layers keeps its master and place, and the new
logic is built from spare gates. Release 2.0's sources and scripts stay as they are, so ``make route`` still
rebuilds that database. The RTL change is ``eco/rtl.patch`` and the bench change ``eco/tests.patch``, applied to a
copy under ``build/eco/src`` by ``make eco-source``.

Logic that changes
~~~~~~~~~~~~~~~~~~

In the RTL the set term of ``error_flags[7]`` becomes ``timeout && enable != 0``, where ``timeout`` is the deskew's
registered timeout pulse and ``enable`` the register file's active copy of the enables, which ``STATUS[2:0]`` reads
and the datapath uses, not the staged ``CTRL.enable``. The ID constant in the read multiplexer changes its two low
bits. The netlist synthesized from the patched copy, with the project's synthesis
script and settings, is compared with the routed database's netlist by ``eco/rectify.py``. Registers pair by name.
Both netlists are simulated on the same patterns, in which every register is also all 0 or all 1 in part of the
patterns, because a compare of a whole address with a constant is otherwise almost never true. Three register
inputs change, and no output port:

============================  ==========================================================================
register                      new input
============================  ==========================================================================
``u_regs.error_flags[7]``     the flag's set term ANDed with the OR of the three active enables
``u_regs.read_data[0]``       0 where the captured read result is the ID word
``u_regs.read_data[1]``       1 where the captured read result is the ID word
============================  ==========================================================================

For each changed input the script tries the register's own pin and then every gate input of its cone, nearest
first. Forcing a pin to 0 and to 1 gives the patterns on which that pin decides the register. Elsewhere the old cone
must already give the new input, and on those patterns the pin must take a function that is either an existing net
or one or two spare gates on two existing nets. A match is taken only if it also holds on a second set of patterns,
and the whole patch must give every register its new input, and every other register its old one, on a third set.
On the search's patterns the register's own pin of ``read_data`` needed three or more gates, and two deeper pins
matched with one gate but missed on 2 of 8,192 patterns of the third set, because the read data is also selected by
the coefficient handshake, which the patterns rarely complete. The nearest pin that matches is therefore taken
before the cheapest. Sign-off's equivalence check proves the result against the resynthesized netlist.

=====================================  ==========================================  ==================================
pin                                    new function                                gates
=====================================  ==========================================  ==================================
``u_regs._3126_/B1`` (``a21o_1``,      ``timeout`` AND ``u_deskew._0855_``,        ``nand2_1``, ``inv_1``
set term of ``error_flags[7]``)        the deskew's OR of the three active
                                       enables (a ``nand3_1`` of their
                                       complements)
``u_regs._3031_/D`` (``nand4_1``,      ``u_regs._1468_`` OR NOT ``u_regs._0339_``  ``nor2b_1``, ``inv_1``
cone of ``read_data[0]``)
``u_regs._3006_/A_N`` (``nand2b_1``,   ``u_regs._1443_`` AND ``u_regs._0339_``     ``nand2_1``, ``inv_1``
cone of ``read_data[1]``)
=====================================  ==========================================  ==================================

``u_regs._0339_`` is an existing net of the read multiplexer's decode whose low level marks the ID word, so both
bits use it. The gates whose pins move drive nothing but the changed registers' cones, which the script requires,
so no other register changes. No gate is left dead: the old nets of the three pins (``timeout``, ``u_regs._1468_``
and ``u_regs._1443_``) each stay loaded by an input of the new gates.
Had a gate been left without loads, it would keep its inputs on their drivers, so that none floats, and lose only
its output net, because tying its inputs would need a tie net from a spare cluster to each.

Spares that take the change
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each pin's gates go to one cluster: the one with free spares of every kind that they need whose centre is nearest,
in the sum of Manhattan distances, to the cells that drive the gates' inputs and the cell whose pin moves. That sum
estimates the new wire of the group:

=======================  ============  =====================  ==============
gate                     kind          spare                  group's wire
=======================  ============  =====================  ==============
timeout AND enables      ``nand2_1``   ``spare_delay2_9``     1,227 um
                         ``inv_1``     ``spare_delay2_6``
ID bit 0                 ``nor2b_1``   ``spare_regs_0_14``    621 um
                         ``inv_1``     ``spare_regs_0_6``
ID bit 1                 ``nand2_1``   ``spare_regs_0_9``     271 um
                         ``inv_1``     ``spare_regs_0_7``
=======================  ============  =====================  ==============

The timeout gates need long wires wherever they stand, because the timer's register (977, 692) um and the deskew's
enable OR (747, 730) um sit 350 um south of the flag's register (938, 1077) um. The ``delay2`` cluster at (950, 506)
um gives 1,227 um against 1,350 um for the register file's own ``regs_0`` at (1110, 1047) um. The path from the timeout
register through both spares to the flag is a clk_core path with two gates more and about 780 um of wire, and the path
from the enables about 1,000 um, against a 7.5 ns period. Both wires are driven by x1 cells, which the ECO can't
resize, so their slew and load are judged by sign-off's electrical check. ``make report-spares`` on the ECO's DEF lists
the used spares.

Edits and routing
~~~~~~~~~~~~~~~~~

``eco/spares.tcl`` opens each used spare's dont_touch, takes its inputs off the cluster's tie nets, gives each
output a net of its own and moves the three pins. No cell is created, removed, resized or moved, no flop is added, so
the clock trees, the scan chains and the power grid do not change. Only the nets whose pins changed lose their wires
and are routed again: the six new nets, the five existing nets that gain a spare input, and the three tie nets that
lose loads, 14 in all. Before any wire is drawn, the edited netlist is proved equivalent to the patched RTL
(``eco_spares.equivalent``), so that a match that the patterns missed stops the ECO there. Fill is taken out on
Metal1 to Metal5 only inside the box of each such net's pins, widened by 5 um, and the final stage fills those boxes
again. Antennas are cured by bridges to an upper layer, because the kit's diode or a repeater would add a cell. A net
that the router can't bridge, such as a long run on Metal5 with no signal layer above, would end the metal-only
route and need a base-layer change.

Targets, derived before the first layout run:

=================  ======  ================================================================================
figure             bound   derivation
=================  ======  ================================================================================
cells_added        0       the six gates are spares already placed
cells_removed      0       no gate is left dead, and a dead gate would stay placed
cells_resized      0       no timing repair
cells_moved        0       no placement step runs
nets_rerouted      40      13 nets whose pins change (14 once the timeout gates took a second cluster), up to
                           13 neighbours that the router moves and up to 14 nets that take an antenna bridge
=================  ======  ================================================================================

Spare gates used: 6 of the 38 clusters' 506 gates, two in ``delay2`` and four in ``regs_0``. Spares left: 500 gates and
all 132 flops.
The ECO's configurations (``signoff/pteropod_eco.toml`` at 8.51 ns and ``signoff/pteropod_eco_133.toml`` at 7.5 ns)
include their grade's locked limits unchanged, the same modes, macros, crossings and exceptions as release 2.0, these
targets as goals and a ``[frozen]`` table against release 2.0's routed DEF that keeps ports, pins, pin order, outline,
base layers and the clock trees, with no exception.

Compact part
------------

The compact part is release 2.1's function in a second chip's slot of 2,480 x 1,240 um, with the same neighbours on
the same edges: lanes on the west, pixels and records on the east, clk_core, the resets and APB on the north and scan on
the south. Both grades come from one layout. The outline, macro places, densities, pin windows, grid and global-route
adjustments are given in ``flow/compact.json``, which every layout stage reads, and the floorplan check holds the
placed and routed DEFs to the same file. The figures below were derived from the folded netlist (54,658 cells before
scan) before the first layout run of this part. Where the layout runs L1 to L9 changed them, the change and its run
are given (runs L1 to L13, ``runs/L1-compact-floorplan.rst``).

Outline
~~~~~~~

The margins stay at three rows and 21 sites. 322 rows give a core of 2,459.52 x 1,217.16 um (2.994 mm2) and a die
of 2,479.68 x 1,239.84 um, 3,074,406 um2. A 323rd row would make the die 1,243.62 um high, so the die fills the slot
to within one row in both directions. The die is exactly 2:1.

Utilization
~~~~~~~~~~~

The netlist holds 0.891 mm2 of standard cells. Scan adds 0.139 mm2 and placement repair about 5.7%, so about
1.089 mm2 is placed. With the macros' 0.957 mm2 that is 68.4% of the core at placement, against 54.5% in the standard
part (run R7), and the tree and hold repair add about 1.5 points more by routing. The spare clusters' 15,061 um2 are
part of the placed cells. Release 3.2's labeler added about 3,100 cells for its union table, translation bank and
moves, and release 3.3 about 2,800 more for the move queue, the delay lines' held samples and their clock gates.
Release 3.3 places 1.316 mm2 (run L27f), so the floorplan check holds placement to 76% +/- 1.5%.

The room for standard cells is the core less the macros and their 10 um halos, 1.911 mm2, so the cells fill 68.9% of
it on average (38% in the standard part). The placer's target density is 0.72, which leaves some spreading above the
average, and its routability swelling aims at 0.73 of the reduced capacity. At 0.67, which suited release
3.2, the placed design of release 3.3 overflowed five Metal2 tracks beside the union table, and with the swelling
aimed at the full capacity two to six tracks stayed below COEF1's west end. Aims from 0.70 to 0.78 left the placed
design of the final netlist with zero to seven tracks over, moving from place to place, and 0.73 left none with every
spare cluster beside its unit (run L24). The spare stage's trial
placement uses the same density, so that each cluster lands where its unit is placed. After the clock tree and
repair the route stage still finds tracks over the reduced capacities below COEF1 (14 on L24), on edges where the
router reports free tracks. Detailed routing therefore starts with up to 16 such tracks, while the placed design's
check allows none.

The floorplan check divides the core into five columns of 492 um from west to east and holds each column's
standard-cell area to 80% of its free area. The estimate, by the units' areas in the netlist, put the deskew and lane
logic in the first column and the normalizers, fusion and the labeler's merge logic in the third. The partial
blockages at the COEF ends lie in the third column, so the placer moves that logic east: the placed layout read 54%,
57%, 48%, 62% and 63% (run L13) and release 3.2's 60%, 63%, 53%, 68% and 69% (run L23). Release 3.3's labeler, 42%
of the cells, lies in the two east columns beside its BLOB macros and LBL, and the placer packs the room between
BLOB1 and BLOB2 above its target density. On L26m the east column placed at 77.7%, and the clock tree, hold repair
and port buffers took it to 80.6% routed. Global placement therefore sees a partial blockage at 95% over that room,
from the BLOB macros' west halo edge to the core's east edge, which lowers the placer's share there to 95% of the
target. The legalizer treats a partial blockage as a full one and would empty it, as it empties the flow's other
partial blockages, so the blockage is taken away before legalization. On L27f the two east columns read 73.8% and
75.1% placed and 76.4% and 77.8% routed, against a placed average of 68.9%. The bound is 80%, which the placed design's
global route without overflow and the routed design without DRC markers bear out.

Macros
~~~~~~

The rows of the standard part still fit, with less room between the macros. The band between them is 774 um high
(940 um in the standard part), and the three COEF macros take 193 um of it.

==========  ==========================  ===========  ===========  ==============================================
macro       place (um, lower left)      orientation  pins face    room beside it
==========  ==========================  ===========  ===========  ==============================================
ALN0        10.08, 1,005.48             R0           south        west end of the north row
BLOB0       1,057.92, 1,005.48          R0           south        pin window of 605 um to its west
BLOB1       1,783.68, 1,005.48          R0           south        40 um channel to BLOB0
ALN1        10.08, 11.34                MX           north        west end of the south row
ALN2        600.96, 11.34               MX           north        gaps of 188 um on each side
LBL         1,191.84, 11.34             MX           north        gaps of 188 and 189 um
BLOB2       1,783.68, 11.34             MX           north        east end of the south row
COEF0       259.68, 740.88              MX           north        200 um channel up to the north row
COEF1       259.68, 635.04              R0           south        41.5 um back-to-back channel with COEF0
COEF2       259.68, 412.02              R0           south        159 um channel up to COEF1, 181 um strip below
==========  ==========================  ===========  ===========  ==============================================

Resampler 0 stands in the channel between ALN0 and COEF0, resampler 1 in the channel under COEF1, and resampler 2 in
the strip between COEF2 and the delay lines ALN1 and ALN2, whose pins face it. The lanes and the deskew have a west
column of 250 um.

The plan first kept the standard part's band, with COEF2 facing north onto a channel shared by resamplers 1 and 2,
a 79 um strip under COEF2 held to 30% by a partial blockage, and a 240 um west column. The runs changed it:

- L1: global route overflowed at the corners of COEF0, on horizontal tracks above it. The channel under the north
  row grew from 170 to 200 um (COEF0 and COEF1 30 um lower).
- L2: one track of vertical overflow at each COEF pair's west end. The west column widened to 250 um, and the COEF0
  and COEF1 pair got the same 30% partial blockage at its west end as COEF2.
- L3: one track at BLOB0's south-west corner, where the register file's buses leave the pin window for the band.
  A 30% partial blockage of 40 x 60 um in the window's south-east corner cleared it.
- L4: routed, but the placed design overflowed beside the pair's east end, as row Y11 of the design review warned.
  The pair's turn blockage now reaches the north row's halo.
- L5 to L7: single tracks on Metal3 and Metal5 in the band, which moved from run to run, and the tightest area was
  always beside the lane pins, which faced the COEF pair. Holding back a third of Metal3 (0.35 in place of 0.5, L6)
  stayed, a tenth of the upper layers (L7) was dropped. The lane groups moved to face the open channel under COEF1.
- L8: routed with no overflow, but the floorplan check found resampler 2 mostly south-east of COEF2, whose pins faced
  north, and a spare cluster of normalizer 2 stranded in the south row's gap. With ALN2 wholly under COEF2 (row Y12),
  resampler 2 follows its delay line. COEF2 turned to face the delay lines across a strip widened to 181 um, which
  takes resampler 2 and the delay lines' read logic, and the strip's 30% blockage went.
- L9: the clock tree left BLOB0's port A 0.2 ns behind its capture registers (read -0.085 ns at the clock tree). The
  tree stage now moves a macro's clock pin up past the tree's last buffer on its branch while its read misses
  (L10, Clock and reset trees below).
- L11: the router's diode refill left a decap cell, which the route stage now swaps for a plain filler, and the
  clock check found delay line 1's read port 0.101 ns behind its registers. The cluster lead step also acts on a
  macro that lags by more than 0.05 ns at the tree stage (L12).
- L12: the MTBF check found the APB bridge's core-reset indicator, placed beside the core reset synchronizer in the
  band, driving a 255 fF scan hop from its first stage. Scan stitching now puts each second stage right behind its
  first stage (L13, the layout).

Channels between macros are at least 40 um. The soft blockages between BLOB0 and BLOB1 and between the backs of COEF0
and COEF1, and the partial blockages at the COEF ends, at ALN1's north-east corner and at the COEF west ends keep the
standard part's densities and follow the macros.

Pins
~~~~

=======  =====  ==============================================  ==============================
edge     pins   window                                          need at two tracks
=======  =====  ==============================================  ==============================
north    92     ALN0 to BLOB0 less 20 um each side: 605 um      88 um on Metal2
west     42     three lane groups of 60 um, centred at y = 556  14 pins each in 50 um
east     92     BLOB2 to BLOB1 less 20 um each side: 734 um     77 um on Metal3
south    26     the three gaps of the south row, 148 um each    at most 10 pins a gap
=======  =====  ==============================================  ==============================

The lane groups face the channel under COEF1 (y = 476 to 635 um) and stay within the middle third of the west edge.
clk_core stays at the east end of the north window, at x = 1,038 um, 202 um west of the die's middle line.

Power grid
~~~~~~~~~~

The grid keeps the standard part's pitches: Metal5 straps of 2.0 um at 20 um over the SRAMs and TopMetal1 straps of
2.2 um at 75.6 um, 33 pin shapes of each rail. The chip's TopMetal2 straps keep their 350 um pitch for each rail, with
VDD at y = 87.5, 437.5, 787.5 and 1,137.5 um and VSS at 262.5, 612.5 and 962.5 um, which gives 132 VDD and 96 VSS feed
points (``scripts/power_sources.py`` on the routed DEF). The block's top edge lies 277 um from the last VSS row and
its bottom edge 87.5 um from the first VDD row. The standard part already had one-sided ends of about 250 um and
dropped 0.100% (VDD) and 0.094% (VSS) at 7.5 ns, so with about the same current over 22% less area we expect 0.1% to
0.2% on each rail against the 3% bound.

Clock and reset trees
~~~~~~~~~~~~~~~~~~~~~

The clk_core tree keeps its build: SRAM read clusters for the 8 ports with at most 56 capture registers, leaves of
8 sinks and a skew target of 0.2 ns. The pin stays 1,432 um from the east edge, so the farthest corner is only about
6% nearer than in the standard part (2,660 against 2,823 um, Manhattan) and insertion stays near 1.9 ns against the
3.0 ns limit. Skew is the figure to watch, since the standard part kept only 43 ps under the 0.6 ns limit.

The tree builder buffers each cluster's net again on its way to the macro. Where the read of a clustered port then
misses at the clock tree stage, or the macro lags its earliest capture register by more than 0.05 ns (half the clock
check's limit), the macro's clock pin moves up past the tree's last buffer on its branch, one level at a time, until
both hold or the pin reaches the cluster buffer's net. A move that would clock the macro more than 0.2 ns ahead of its
earliest capture register is undone and ends the moves of that port, because one level near the root is worth about
0.3 ns, which the skew limit has no room for. The stage's own skew check holds the tree to 0.6 ns after the moves. It
moved two pins on L12, none on L13 and both BLOB0 ports one level each on L16. The tree builder is given its cells by
name, buffers and inverters both, since on release 3.1's netlist it kept to the buffers alone and its tree came 0.35
ns later (L14). L16's routed tree reads 1.993 ns of insertion and 0.578 ns of skew.

The route stage repairs on global routes, which read some long nets lighter than the extracted wires. An ECO stage
between route and final extracts the routed design and, where func_slow keeps less than 0.08 ns at 7.5 ns, repairs
setup on those wires and places and routes its cells incrementally. The margin covers the final stage's metal fill,
about 0.05 ns on the delay lines' read addresses (L16).

The same stage then measures the clk_core skew on the extracted wires. The tree is balanced on estimates, and on
one of release 3.3's layouts (L24j) the routed tree spread 0.13 ns further than the clock tree stage had read, to
0.602 ns: a
register-file gate whose flops lie 600 um apart arrived last, and LBL's clock pins, one leaf buffer ahead of their
capture registers, first. While the skew is over 0.58 ns and the earliest pin is an SRAM clock pin behind a leaf
buffer of its read cluster, that buffer becomes the kit's shortest delay cell, as long as the macro then lags its
earliest capture register by at most 0.05 ns. LBL then gives up its lead, and on L24k its reads kept 0.182 ns at
7.5 ns.
Stronger leaves on the late branch loaded its driver and made the skew worse (0.641 ns). On L24k the two LBL leaves
became delay cells, LBL lags its capture registers by at most 0.013 ns, and the routed tree read 2.022 ns of
insertion and 0.574 ns of skew. On L24l the stage found 0.568 ns and changed nothing.

The tree builder gives an SRAM port that only writes a leaf buffer of its own, which drives that one pin fast, so
those pins arrive up to 0.1 ns before any register (L26b). The clock tree stage turns each such buffer into the
kit's shortest delay cell before its hold repair, which pads the port's inputs. Made after routing, the same change
leaves too little hold (L26d). The ECO stage's rounds take any SRAM clock pin behind a buffer of its own, and undo
a change that leaves the port under 0.05 ns of hold. On L27f, as on L26m, four write ports have the delay cell
(ALN0 and ALN1 share a leaf). The tree builder moves each clock gate next to a leaf of its parent tree, so separate gates for the
register file's active copies do not shorten their branch (L26c).

Where a gate lands in its parent tree moves its whole branch, and on L27a channel 2's gate stood on a leaf 0.35 ns
later than on L26m, which left its branch 0.1 ns after the rest of the tree. The clock tree stage therefore runs skew
rounds before its hold repair, aimed at 0.45 ns because the routed skew read 0.02 to 0.13 ns above the stage's
estimate (L26m, L27c, L27f). Each round tries one change and keeps it only if the skew falls: the latest pin's clock
gate, or else its leaf buffer, moves up one level of the tree; else the earliest SRAM port gets a weaker clock
buffer, one size at a time down to the shortest delay cell. For a read cluster that is the cluster's root, which
takes the macro and its capture registers later together and keeps the read; for a COEF port, which has no cluster,
it is the buffer that drives its pin alone, while the read keeps 0.4 ns. The rounds end when neither change holds,
and every read cluster still more than 0.45 ns ahead of the latest pin then takes weaker roots while the skew does not
rise. On L27f channel 2's gate moved up one level, 16 roots and buffers took a step (COEF1's own buffer became the
delay cell, and its read keeps 0.849 ns at 7.5 ns), and the routed tree reads 2.181 ns of insertion and 0.552 ns of
skew (``runs/L27-east-room.rst``).

Repair treats a synchronizer like any flop: it can upsize a first stage, put a hold buffer between the stages or leave
a long scan wire on the first stage, and the placer can pull the stages apart. The MTBF check rates only the
characterized first stage at up to 50 fF with its second stage on its output. Each first stage is therefore put beside
its second stage after global placement, before the chains are stitched, and again after the legalization of the
repair stage and of the clock tree stage's repair, which can move a register off a sagging supply rail (132 um on
L27b). The
ECO stage puts every first stage back to ``sg13g2_sdfrbpq_1``, takes out a buffer between the stages, and moves any
other load of a first stage to a buffer placed beside it. On L27f the farthest pair stands 26.3 um apart, the largest
first-stage load is 12.5 fF, and no scan path needs a buffer of its own.

The lane trees and the Gray bus pairs stay beside their pins on the west edge. The core reset tree reaches 9,084 clear
pins. The kit's fanout limit of 8 holds, so the tree keeps five levels and 1,318 buffers. The recovery slack of 3.97 ns
at 7.5 ns would allow a higher fanout, but the Liberty limit forbids it. Each buffer is sized by the span that it
drives, which is shorter here, so the tree needs no change and its sizes follow the new spans.

Spares
~~~~~~

The spare stage keeps its plan of 38 clusters by unit. It places each cluster at its unit's centre on a trial
placement, and the floorplan check keeps its rules for the clusters' reach (20 cells of the unit within 30 um) and
spread (100 um between a unit's clusters).
