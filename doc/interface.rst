Pteropod interface
==================

Pteropod takes three digitized scatter lanes on the west edge and sends fused pixels and particle records out of the
east edge. Configuration, status and the resampler coefficients are reached over APB4 on the controller's clock. This
note gives everything that is visible at the ports and registers. The algorithms behind the numbers are in
the plan (``doc/plan.rst``).

Ports
-----

=================  =====  ======  ==========  =============================================================
port               dir    width   clock       meaning
=================  =====  ======  ==========  =============================================================
clk_core           in     1                   core clock, 117.5 MHz (133 MHz grade: 133.3 MHz)
rst_n              in     1       async       chip reset, active low, asserted asynchronously
clk_laneC          in     1                   forwarded clock of lane C (C = 0, 1, 2), 100 MHz +/-200 ppm
laneC_data         in     12      clk_laneC   unsigned sample, captured on the rising edge
laneC_sync         in     1       clk_laneC   high on the first sample of each line
pix_valid          out    1       clk_core    a fused pixel is on pix_score and pix_column
pix_score          out    16      clk_core    fused score, two's complement
pix_column         out    9       clk_core    column of the pixel, 0 to 511
rec_valid          out    1       clk_core    a particle record is on rec_data
rec_data           out    64      clk_core    particle record, held while rec_valid and not rec_ready
rec_ready          in     1       clk_core    the receiver takes the record in a cycle with rec_valid high
clk_apb            in     1                   APB clock, 50 MHz
presetn            in     1       async       APB reset, active low
apb_*              both           clk_apb     APB4 slave (psel, penable, pwrite, paddr[11:0], pwdata[31:0],
                                              pstrb[3:0], pprot[2:0], prdata[31:0], pready, pslverr)
scan_en            in     1                   scan shift enable and clock-gate test enable
scan_mode          in     1                   scan mode, bypasses the reset synchronizers
scan_in            in     12                  scan chain inputs
scan_out           out    12                  scan chain outputs, low in functional mode
=================  =====  ======  ==========  =============================================================

In functional mode ``scan_en`` and ``scan_mode`` must be held low, and ``scan_out`` is then low.

Clocks
------

The five clocks are asynchronous to one another. The layout is signed off at the periods below, and no clock may run
faster. clk_core may run slower, down to a stop. The block comes in two speed grades from one layout and one GDS:
the standard grade runs clk_core at up to 117.5 MHz (8.51 ns), the 133 MHz grade at up to 133.3 MHz (7.5 ns). The
grades differ in nothing else, and every rule below that names the signed-off period means the grade's own.
Times that the block counts in core cycles, such as ``LINE_TIMEOUT``, are 12% shorter in the 133 MHz grade.

==========  =========  ==============================================================================
clock       period     slower or stopped
==========  =========  ==============================================================================
clk_core    8.51 ns    legal, with losses flagged by ``slip``. No sample is lost while the clk_core period
            (7.5 ns)   is at most the lane periods and the delay lines keep the plan's rule of delay and lag,
                       apart from the stops below.
clk_laneC   9.998 ns   legal. A lane clock is the lane's sample rate (see "Lanes").
clk_apb     20 ns      legal. Accesses take longer.
==========  =========  ==============================================================================

Clock stops
  Any clock may stop and start again, provided its source keeps these rules at the stop and at the restart:

  - the clock stops low, after a high phase of at least half the signed-off period,
  - the first rising edge after a restart comes at least half the signed-off period after the last falling edge,
    and is followed by a full high phase,
  - no interval between two rising edges is shorter than the signed-off period.

  A runt pulse or a short period can leave flops, Gray pointers and clock gates in states that the design never
  reaches otherwise, so the behaviour after a stop that breaks a rule is not defined. ``rst_n`` recovers from it. The
  testbench's clocks keep these rules whenever it stops one.

  While clk_core is stopped and ``rst_n`` is high, an APB access waits with ``pready`` low until clk_core runs again,
  and then completes normally, because the register file answers on clk_core. If ``rst_n`` falls while the access
  waits, it completes with ``pslverr`` as described under "APB".

Lanes
-----

A lane delivers one sample on every rising edge of its clock. ``laneC_sync`` is high on the first sample of a line and
low on every other sample. A line is followed by blanking samples, which are dropped. The three lanes share one line
trigger, so the same line starts on each lane within 8 samples of the others. Over any four consecutive lines, the
line periods must average at least 64 samples, and with a pitch below 1.0 on an enabled channel every line period
must be at least 128 samples.

A sample is read from the lane's elastic buffer at most four core periods after the lane edge that follows the one
that captures it at the pin (one lane period later while the lane clock runs). While the lane clock runs, that is
44.0 ns after the capture at the nominal clocks and 40.0 ns in the 133 MHz grade. This bound is used by the pixel
latency below.

Each lane's elastic buffer holds exactly 8 samples. A sample that arrives while 8 samples of its lane are unread is lost
and sets ``slip``. The read pointer reaches the lane side through two lane clock flops, so a write on either of the first
two lane edges after a read still finds the entry taken.

Every lost sample sets ``slip[c]`` in ``ERROR_FLAGS`` at most 8 lane periods plus 13 core periods after the lane edge at
which it is lost. The bound holds for any lane and core periods at or above the signed-off ones, whatever their
ratio. Where either clock stops, the bound counts from the time both run again. Several losses may set the flag once.
A write of 1 that clears the flag never hides a loss after it, whatever the cycle it lands in, because the flag is
set after the loss and a set wins over a clear in the same cycle. The flag is never set without a loss within the
bound before it.

A lane reset drops the report of a loss that has not reached clk_core when the reset starts, and every loss after the
lane reset ends is reported. ``rst_n`` clears both sides (see Resets for ``rst_n`` released while clk_core is held).
The bound comes from the crossing in the plan (``doc/plan.rst``, "Slip crossing").

Release 1.1 and earlier pass each loss to clk_core as a toggle. The flag is exact there only while clk_core samples
every toggle, and with clk_core stopped or slower than the lane clock an even number of losses can leave ``slip``
clear.

Fused pixels
------------

Each aligned line produces up to 512 pixels in column order, starting at column 0. ``pix_valid`` is high for exactly one
cycle per pixel. There is no back-pressure on this port. A line has fewer than 512 pixels when it ends early (a short
line, or a ``line_length`` too small for the pitch), and the pixels it has are still sent.

The score is the sum of the three normalized channels, saturated to 16 bits (see the plan (``doc/plan.rst``)). A
disabled channel adds 0. Its delay line is written with 0, so after it is enabled again, positions from its disabled
time read as valid 0.

Lines that lost samples
  A sample lost in an elastic buffer (``slip``) or a skew FIFO (``skew_overflow``) is missing from the aligned stream.
  The samples of that lane after it move up by the number lost, until the next aligned line start realigns the
  lanes. A line that lost a sample other than its line sync still sends its pixels as any other line does: in column
  order from column 0, at most 512, one ``pix_valid`` cycle each. The following are then not defined:

  - the scores and foreground bits of the pixels whose windows hold an aligned position at or after the loss in that
    line, and the records built from them,
  - with a delay above 0, the same for pixels of the next line, because each line is read from ``d`` positions
    earlier in the aligned stream and so takes the end of the line before,
  - if the line has 512 pixels, the normalization of every later line up to and including the third that has 512
    pixels, because only such lines update the statistics.

Lost line sync
  If the lost sample is a lane's line sync, the deskew drops that lane's words up to its next line sync. The other
  enabled lanes keep their sync words at the head of their skew FIFOs until the FIFOs are full, then drop them and
  set ``skew_overflow``, and drop their words up to the next sync in turn. The line then starts on no lane
  and sends no pixels, ``LINE_COUNT`` does not count it, and the next line starts normally. Unless the line timeout
  expires in the gap, the labeler takes the lines on either side as neighbours, so particles can join across it.
  A clk_core stop that loses the sync words of a line has the same effect.

Clk_core stops
  A stop of clk_core loses nothing as long as every elastic buffer keeps room for the samples that arrive. The lane
  side sees a read two lane edges late, and the phase of the stop against the lane clock matters. At the nominal
  lane period, the longest interval between two rising edges of clk_core that loses no sample is 43.0 to 49.8 ns
  at 8.51 ns and 45.0 to 49.8 ns at 7.5 ns over 40 phases of the stop (``make core-stop-sweep``, on the lane
  receiver alone, in steps of 0.25 ns). That simulation resolves every synchronizer on its first edge. A write
  pointer that reaches clk_core one edge late can delay the first read after the stop by a core period, and a read
  pointer that reaches the lane side one edge late can cost a lane period, which leaves 24.5 ns at 8.51 ns and
  27.5 ns at 7.5 ns. A source should count on no more than two lane periods. Longer stops lose samples and set
  ``slip``. A loss of samples that the deskew drops anyway (blanking, or
  samples beyond ``line_length``) leaves every pixel exact but still sets ``slip``, so the flag alone does not tell
  which line lost samples, if any.

Lane clock stops
  Each rising edge of a lane clock is one sample, so the block cannot tell a digitizer that paused from one that
  skipped samples while its clock was held. Either way, each line must show its sync on every lane within 8 samples
  of the others after a stop as before it. During a stop in a line the deskew waits for the stopped lane, and the
  other enabled lanes fill their skew FIFOs. If the stop lets a FIFO fill, the words that then arrive on that lane
  are dropped and set ``skew_overflow``, and the line's pixels from there on are not defined. Samples that the source
  skipped are not flagged, and the lane's later samples take their place in the line. A stop that lasts until the line
  timeout expires ends the line with ``line_timeout``, and with ``LINE_TIMEOUT`` at 0 the line waits for the lane. A stop of
  four lane periods in mid-line, with the source paused, loses nothing in the testbench. The longest stop that the
  skew FIFOs absorb depends on how far the other lanes lead, and is not stated.

  A source that pauses while the other lanes run keeps its later lines behind theirs by the length of the stop.
  Once the lead exceeds what the skew FIFOs hold, the leading lanes drop their sync words before the late lane's sync
  arrives, so no line starts (a lane 24 samples behind does this in the testbench) and ``line_timeout`` is set again
  after each clear until the source realigns its lanes.

Latency: pixel ``k`` leaves at most 16 core cycles after the last of the enabled lanes' elastic-buffer reads of
sample ``j`` of its own line, where ``j`` is the largest ``i(k,c) + TAPS - 1`` over the enabled channels and
``i(k,c)`` is the integer part of the pixel's input position in channel ``c`` (see the resampler in the plan
(``doc/plan.rst``)). The deskew issues sample ``j`` of every enabled lane together, so the pixel waits for it on
each of them. With a delay ``d`` the samples come from ``d`` positions earlier in the aligned stream, and the pixel
can only leave earlier, never later. The bound holds with clk_core at its signed-off period.

Particle records
----------------

A record is sent for every closed particle. ``rec_data`` is held while ``rec_valid`` is high and ``rec_ready`` is low.

======  ===========  ==========================================================================================
bits    field        meaning
======  ===========  ==========================================================================================
63:52   diameter     unsigned, from the calibration curve
51:40   ratio        side-to-forward scatter ratio, unsigned UQ4.8, saturated at 4095
39:24   area         pixel count, saturated at 65535
23:15   col_max      largest column of the particle
14:6    col_min      smallest column of the particle
5       saturated    the area or one of the three scatter sums reached 65535
4:0     sequence     record number modulo 32, from 0 after ``rst_n``
======  ===========  ==========================================================================================

A particle is closed at the end of the first line that holds none of its pixels, or when the line timeout ends the
line sequence (see below). Every closed particle leaves exactly one record once ``rec_ready`` is high, whatever
``LINE_TIMEOUT`` holds and whether more lines come, and the ``sequence`` field counts up by one.

Records of particles that close at the same line end leave in an order that is not specified. Records of particles
that close at different line ends leave in the order of those line ends, unless a group waits for five line ends or
more, because ``rec_ready`` is low or because particles close faster than the sizer takes them. The rest of that
group then joins the group of the next line end, and the two leave mixed. In general, records of line ends ``a < b`` keep their order unless a closed particle of line end ``a`` still
waits in the labeler at line end ``b + 4``.

Latency: with no record queued ahead, a record leaves within two line periods plus 32 core cycles of the particle's last
pixel at ``pix_*``. A line period is the interval between two consecutive aligned line starts, the longer of those
that begin with the particle's last line and with its closing line. While ``rec_ready`` is low, records wait in the
record FIFO and closed particles wait in the blob table with their labels. A long stall therefore ends in label
overflow, never in a lost or partial record.

Throughput: at least one record every 10 core cycles over a burst of closures, with ``rec_ready`` high.

APB
---

The slave follows APB4. Every access is 32 bits wide. ``pprot`` is ignored. ``pstrb`` selects the bytes written, for
registers and coefficient words alike. Reads return 0 in fields marked reserved. With every clock at its signed-off
period, an access completes after between 2 and 12 APB cycles of wait state, because it is carried out in the
clk_core domain. A slower clk_core lengthens the wait, and a stopped one holds it (see "Clock stops").

``pslverr`` is high only in a cycle with ``pready`` high, and ``presetn`` clears both as soon as it falls.

An access ends with ``pslverr`` high and no effect when:

- the address is not in the map below,
- it writes a read-only register (a read of a write-only field returns 0),
- it reaches a coefficient word while that channel is not stopped (``STATUS.stopped``),
- clk_core's domain is in reset. Such an access completes at once, in the first access cycle. The bridge sees the
  domain leave reset two clk_apb rising edges after it does, and an access that starts before then also ends so.

Register map
------------

Addresses are byte addresses, word aligned. Configuration registers marked *staged* are copied to the datapath at the
next aligned line start, or at once while no aligned line is in progress.

=======  ================  ====  ==========  =================================================================
address  name              type  reset       fields
=======  ================  ====  ==========  =================================================================
0x000    ID                RO    0x50504302  identification, [7:0] revision (2; revision 1 reads 0x50504301)
0x004    CTRL              RW    0x0         [2:0] enable (staged), [6:4] lane_reset
0x008    STATUS            RO    0x38        [2:0] active enable, [5:3] stopped, [6] line_active,
                                             [7] records_pending
0x00C    ERROR             W1C   0x0         sticky error flags, below
0x010    LINE_LENGTH       RW    0x400       [10:0] samples per aligned line (staged), 0 acts as 1
0x014    LINE_TIMEOUT      RW    0x100       [11:0] timeout in units of 16 core cycles, 0 disables
0x018    THRESHOLD         RW    0x0         [15:0] high, [31:16] low, two's complement (staged)
0x01C    OVERFLOW_COUNT    RO    0x0         [15:0] runs lost to label overflow, saturating
0x020    LINE_COUNT        RO    0x0         aligned lines started, wraps
0x024    RECORD_COUNT      RO    0x0         records sent, wraps
0x030+   CHANNEL c         RW                at 0x030 + 0x10 * c, c = 0..2:
                                             +0x0 DELAY [8:0] (staged), reset 0
                                             +0x4 PITCH [15:0] UQ2.14 (staged), reset 0x4000 (1.0)
                                             +0x8 OFFSET [13:0] UQ0.14 (staged), reset 0
0x080+   CAL_POINT i       RW    0x0         at 0x080 + 4 * i, i = 0..15: [11:0] ratio, [27:16] diameter
0x0C0+   CAL_SLOPE i       RW    0x0         at 0x0C0 + 4 * i, i = 0..14: [15:0] slope, signed Q8.8
0x400+   COEF c            RW    none        at 0x400 + 0x200 * c + 8 * phase + 4 * half, phase = 0..63
=======  ================  ====  ==========  =================================================================

Any write to OVERFLOW_COUNT clears it, whatever its data and ``pstrb``. LINE_COUNT and RECORD_COUNT are read-only.

``CTRL.enable[c]`` stages channel ``c``. ``STATUS.active enable`` shows the copy that the datapath uses.
``STATUS.stopped[c]`` is set 40 core cycles after the last pixel of the last line of channel ``c`` once its active
enable is 0, so that the line's statistics update has finished. If the enable falls later, the bit is set at once.
It clears as soon as the active enable is 1. Only while it is set can software reach that channel's coefficient
words.

``STATUS.line_active`` is 1 while the deskew is in an aligned line, from its first sample until its last or until a
line sync or the timeout ends it. ``STATUS.records_pending`` is 1 while the labeler holds a closed label (a closed
particle whose record has not yet gone to the sizer, or a merge loser not yet freed), and for a short time after
each line end or line timeout while it steps its line codes. Records in the sizer, in the record FIFO and at
``rec_*`` are not counted, so the bit alone does not show that every record has left.

``CTRL.lane_reset[c]`` holds lane ``c`` in reset while it is 1 (see Resets).

A coefficient word holds one phase of one channel: tap ``t`` is bits ``[12 t + 11 : 12 t]``, signed Q1.10, for
``t = 0 .. TAPS - 1``. Bits above the last tap are stored and read back but not used. ``half`` 0 is bits 31:0 and
``half`` 1 is bits 63:32 of the word. The coefficient memory has no reset value.

Error flags
-----------

Each flag is set by its event and cleared only by writing 1 to it, or by ``rst_n``.

=====  ==================  ==============================================================================
bit    flag                set when
=====  ==================  ==============================================================================
2:0    slip                lane ``c``'s elastic buffer was full when a sample arrived; the sample is lost
5:3    skew_overflow       lane ``c``'s skew FIFO was full when a sample arrived; the sample is lost
6      short_line          an enabled lane showed line sync before ``line_length`` samples of the line
7      line_timeout        a line timeout was signalled in a cycle in which ``STATUS.active enable`` was nonzero
10:8   delay_overrun       channel ``c``'s delay line was written over a sample that the resampler still
                           needed; that pixel's content is not defined
11     label_overflow      a run found no free label and was counted as background
12     merge_overflow      a line held more label merges than the labeler can log; records of the merged
                           particles are not defined
=====  ==================  ==============================================================================

The line timeout sets its flag only while a channel is enabled. The timer counts core cycles from the release of the
core reset, the last aligned line start or the last expiry. It expires in the cycle in which ``16 * LINE_TIMEOUT``
cycles have passed, unless an aligned line starts in that cycle, and the timeout is signalled in the next cycle. A
write that sets ``LINE_TIMEOUT`` to a nonzero value whose ``16 * LINE_TIMEOUT`` is at or below the count already
reached expires it at once. ``line_timeout`` is set at the end of the cycle in which the timeout is signalled if
``STATUS.active enable`` is nonzero
in it. An active enable that changes at the start of that cycle counts with its new value, so a channel whose enable
falls then sets no flag and one whose enable rises then does. A staged ``CTRL.enable`` counts only once it has been
copied to the active enable. The copy that a timeout itself makes, by ending the line, comes after the cycle in which
the timeout is signalled, so that timeout is judged with the enables in force before it. A write of 1 to bit 7 that
takes effect at the end of the cycle in which the flag is set leaves it set. The timer, the
abandoned line and the closing of open particles do not depend on the enables. A scan that is stopped between lines,
by clearing ``CTRL.enable`` after its last line has ended, is copied at once, and its last particles are still
closed and sent at the timeout with the flag clear. A scan stopped in mid-line keeps its active enable until the
timeout ends the line, so that timeout sets the flag. After ``rst_n`` every active enable is 0, so the flag stays
clear until a channel is enabled. The first flag after an enable comes 1 to ``16 * LINE_TIMEOUT`` core cycles after
the active enable rises, since the enable does not restart the timer.

Parts of revision 1 (``ID`` 0x50504301) set ``line_timeout`` at every timeout, whatever the enables. After ``rst_n``,
and whenever no active enable is set, such a part sets the flag every ``16 * LINE_TIMEOUT`` core cycles (4,096 at the
reset value), so software must clear it before each start.

Where requests meet
-------------------

SRAM same-address accesses
  The two-port macros see no read and write of one address in the same cycle. The delay line bypasses the macro when
  the sample to be read is the one being written (delay 0). The labeler forwards a blob entry that is being written to
  the read of the same label.

Coefficient access against the resampler
  APB reaches a coefficient word only while the channel is stopped, so the two never meet. An access to a running
  channel ends with ``pslverr`` and leaves the word unchanged.

Configuration writes against a line in progress
  Staged fields are copied at the next aligned line start, for all channels together. With no aligned line in
  progress they are copied in the cycle after the write, so a channel can always be stopped. A ``DELAY`` written
  between two lines of a running channel sets where the next line is read from, even though the delay line may
  already have fetched samples ahead for that line.

APB while clk_core's domain is in reset
  The access completes in its first access cycle with ``pslverr`` high and no effect. An access that is waiting for the
  core when ``rst_n`` falls completes with ``pslverr`` as soon as the bridge sees the reset.

Label forwarding and allocation against freeing
  A label freed by the sizer can be given to a new run in the next cycle. A label is never given out while any line
  buffer entry or pending merge still names it.

Record back-pressure
  The record FIFO holds 4 records. While it is full, closed particles wait in the blob table. New runs that find no free
  label are counted as background, set ``label_overflow`` and increment ``OVERFLOW_COUNT``. With ``rec_ready`` held
  low from an empty blob table, the first 518 particles to close keep their records (511 labels and 7 records between
  the blob table and ``rec_data``), and only later runs are lost.

Line timeout
  When ``LINE_TIMEOUT`` expires with no aligned line start, a line in progress is abandoned, every open particle is
  closed and sent, the stored labels of the last line are treated as background, and staged configuration is copied.
  The next aligned line then starts a fresh particle image.

Resets
------

=============  ==========  ======================================================================================
reset          min. low    what it clears
=============  ==========  ======================================================================================
rst_n          100 ns      everything but the APB bridge: lanes, core datapath, registers (to their reset values)
presetn        60 ns       the bus side of the APB bridge. Registers, the datapath and an access that the core has
                           taken keep running.
lane_reset[c]  4 lane      lane ``c``'s pin registers and elastic buffer, and its skew FIFO on the core side
               periods
=============  ==========  ======================================================================================

While a domain is in reset its port accepts nothing. Lane samples are dropped, ``pix_valid`` and ``rec_valid`` are low,
and APB accesses behave as above. After any reset the SRAMs hold old or random words. A delay line returns zero, with the
pixel's foreground forced off, for any sample further back than the samples written since its reset. The labeler treats
the previous line's labels as background until it has written one whole line. The first aligned line after ``rst_n``
starts at the first line sync that all enabled lanes show together.

``rst_n`` released while clk_core is held keeps clk_core's domain in reset until clk_core gives two rising edges,
while the lanes leave reset on their own clocks. Each elastic buffer then takes the first 8 samples and loses the
rest, and ``slip`` is set for those losses once clk_core runs. No channel is enabled after ``rst_n``, so the deskew
drops these samples and no pixel is affected. Software clears ``slip`` before it enables the channels. APB accesses
end with ``pslverr`` until the bridge sees clk_core's domain leave reset (see "APB").

A lane reset alone drops the samples at that lane's pins until it ends, without a flag. During a line the deskew
waits for the lane, and the other enabled lanes fill their skew FIFOs and set ``skew_overflow`` once they are full.
If the line timeout expires first, the line ends with ``line_timeout``. If the reset ends first, or ``LINE_TIMEOUT``
is 0, the line goes on with that lane's samples from where its source then is, and its pixels from the reset on
are not defined. A line sync that reaches the head of an enabled FIFO ends the line as a short line.

``presetn`` alone ends an outstanding access on the bus without a result. A write may or may not reach the register,
and software must repeat it. An access that clk_core's domain has already taken is still carried out there, and the
first access after the release waits until it has finished, which adds to its wait states. Every access therefore
returns its own register's data or ``pslverr``.
