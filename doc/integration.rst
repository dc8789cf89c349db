Integration notes
=================

Pteropod is delivered as a hard block for the readout chip, with one instance per chip, in two parts with the same
function and ports: the compact part (release 3.3, 2,479.68 x 1,239.84 um) and the standard part (release 2.1,
2,804.76 x 1,402.38 um). Either is placed with its lane pins on the west edge, facing the digitizers. These notes
cover what the chip needs to place, feed, clock and time the block. The function and the registers are in the
interface note (``doc/interface.rst``), and the derivations in the plan (``doc/plan.rst``).

The compact part's figures are in its own section, each with the run that measured it. Elsewhere the figures are
measured on the routed database of release 2.0, the standard part, by ``make check-handoff`` at each grade and the
sign-off runs of that database (runs F13 at 7.5 ns and F14 at 8.51 ns in ``runs/``), unless another run is named or
they are called estimates. Release 2.1, an ECO in metal on that database, keeps them within the figures of its own
section. The SRAMs are timed from the kit's slow and fast Liberty views.

Compact part (release 3.3)
--------------------------

The compact part is release 3.3, release 3.1's function with the labeler's merge repair, line ends that no longer
hold the pixel stream and the delay line's repaired start of a moved pending line, in a block of 2,479.68 x 1,239.84 um (322 rows), for a slot of 2,480 x 1,240 um in its chip,
placed like the standard part with its lane pins on the west edge. The labeler joins a line's merges during the line and
moves their totals from a queue during the lines that follow (``doc/plan.rst``, Labeler). Ports, register map, modes,
clocks, throughput, latency and both grades are release 2.1's, and ``ID`` reads 0x50504302. The digitizers must keep the
line-period rule of the interface note (Lanes). Release 3.3 is laid out again (L27f, commit 9fcf6d0) from its own
synthesis on release 3.0's floorplan. Releases 3.1 to 3.3 share the outline and the supply pins, and every signal pin
keeps its edge, layer and group region, but the pin placer moved 197 of the 252 signal pins within their regions for
release 3.3's netlist, so the chip takes release 3.3's LEF and reroutes to it (Pins, below). L27f keeps the pins of
L26m, the layout before it, and its views replace those of L24m and L26m. The clock arrivals and reference pins are
L27f's. The views are built by ``make handoff`` into ``build/handoff/`` under the same names as before.

=========================  ==============================  ==============================
compact part               standard grade (8.51 ns)        133 MHz grade (7.5 ns)
=========================  ==============================  ==============================
setup / hold, sign-off     +0.137 / +0.057 ns (F36)        +0.091 / +0.057 ns (F37)
power on the workload      54.74 mW (F36), limit 56.0      58.41 mW (F37), limit 63.5
static IR drop, VDD / VSS  0.094% / 0.129% (F36)           0.100% / 0.147% (F37)
=========================  ==============================  ==============================

At 8.51 ns the worst setup figure is the recovery from ``rst_n`` into lane 2's reset synchronizer under the 4.0 ns
bound (+0.137 ns), and register data keeps +1.071 ns. At 7.5 ns BLOB0's port B read into the labeler keeps +0.091 ns.
The worst hold path runs from resampler 2's phase register into COEF2's address at the fast corner (+0.057 ns). F36
and F37 end with ``SIGNOFF PASS`` (29 checks), the kit's extra DRC rules included.

The chip sees the following differences from the standard part. Everything else in these notes holds for both
parts, unless it names a part or a run.

- The outline, the pins' places and the supply pins (below).
- The chip's TopMetal2 straps must stand at the rows given below, 350 um apart for each rail as before, so the block
  has 132 VDD and 96 VSS feed points instead of 148 and 149.
- The clock trees differ. At the slow corner clk_core arrives about 0.3 ns later and clk_apb at about the same time,
  and the port budgets are counted from other reference pins, so the chip balances its trees to the figures below.
- The block's synchronizer MTBF at the slow corner is 1.88e15 years at 8.51 ns and 1.14e11 years at 7.5 ns, with
  every first stage a ``sg13g2_sdfrbpq_1`` beside its second stage that drives at most 12.5 fF (K10, ``make mtbf``).

Pins
~~~~

Positions are pin centres along their edge from the south-west corner, read from the routed DEF
(``build/pnr/final.def`` of L27f, whose pins are L26m's). Every signal pin is 0.2 um wide on its edge, on Metal2 north and south and on
Metal3 east and west.

=======  ======  =============================================  ====================  ===========================
edge     pins    group                                          position (um)         notes
=======  ======  =============================================  ====================  ===========================
west     14      ``lane0_data[11:0]``, ``lane0_sync``,          y 630.00 to 640.92    group region 591 to 641,
                 ``clk_lane0``                                                        ``clk_lane0`` at 630.00
west     14      ``lane1_data[11:0]``, ``lane1_sync``,          y 531.72 to 542.64    region 531 to 581,
                 ``clk_lane1``                                                        ``clk_lane1`` at 542.64
west     14      ``lane2_data[11:0]``, ``lane2_sync``,          y 482.16 to 493.08    region 471 to 521,
                 ``clk_lane2``                                                        ``clk_lane2`` at 482.16
east     66      ``rec_data[63:0]``, ``rec_valid``,             y 589.68 to 644.28
                 ``rec_ready``
east     26      ``pix_score[15:0]``, ``pix_column[8:0]``,      y 672.84 to 929.04
                 ``pix_valid``
north    90      APB, ``clk_apb``, ``presetn``                  x 432.96 to 1,022.40  ``apb_pprot`` and
                                                                                      ``apb_penable`` not read
north    2       ``rst_n``, ``clk_core``                        x 1,033.92, 1,037.76
south    26      ``scan_in[11:0]``, ``scan_out[11:0]``,         x 432.96 to 1,656.96  in the three gaps of the
                 ``scan_en``, ``scan_mode``                                           south SRAM row
=======  ======  =============================================  ====================  ===========================

The lane groups stand at a 60 um pitch centred at y = 556 um, facing the channel under COEF1, lane 0 northmost. The pins
of lanes 1 and 2 start at the south end of their 50 um regions and lane 0's 39.0 um above it. The north pins lie in the
window between ALN0 and BLOB0 (x = 432.7 to 1,037.9 um), with ``clk_core`` at its east end, and the east pins in the
window between BLOB2 and BLOB1 (y = 251.1 to 985.5 um). On the south edge ``scan_in[0]``, ``[1]``, ``[8]``, ``[9]``,
``[10]`` and their outputs use the western gap (x = 432.96 to 580.80 um), ``scan_mode``, ``scan_en`` and chains 2, 3,
4 and 11 the middle one (x = 1,024.32 to 1,154.88 um), and chains 5, 6 and 7 the eastern one (x = 1,614.72 to
1,656.96 um). Against release 3.2, 197 of the 252 signal pins moved within their regions: every pixel and scan output
pin, 46 of the 66 record pins, every lane 0 and lane 2 pin but ``clk_lane2``, and every APB pin but
``apb_penable`` and ``apb_pprot``. Lane 1, ``clk_lane2``, the scan inputs and controls, ``clk_core`` and ``rst_n``
kept their places. The placer placed them for L26m's netlist, which L27f keeps, and 216 of them stand elsewhere than
on L24m, release 3.3's first layout. ``pteropod.lef`` holds every pin's shape, and ``make check-handoff`` holds it to the routed DEF.

Supply
~~~~~~

The supply pins are TopMetal1 straps, 2.2 um wide, at 75.6 um for each rail, running south to north over the core
(y = 11.1 to 1,228.7 um, some VSS straps up to 0.4 um longer at either end). VDD has 33 straps from x = 23.68 to
2,442.88 um. VSS has 32 from x = 61.48 to 2,405.08 um, 37.8 um east of each VDD strap, and a 33rd shape of 236 um in
the channel between BLOB0 and BLOB1 (x = 1,768.64 um, y = 993.5 to 1,229.1 um), which no chip strap crosses. The
x positions are those of the IR check's feed points in ``signoff/pteropod_common.toml`` (``[power]``, generated
from the routed DEF by ``scripts/power_sources.py``, which gives the same points on L27f).

The chip's TopMetal2 straps must cross the block west to east at these rows, from the block's south edge:

====  =======================================  ===========
rail  y (um)                                   feed points
====  =======================================  ===========
VDD   87.5, 437.5, 787.5, 1,137.5              132
VSS   262.5, 612.5, 962.5                      96
====  =======================================  ===========

The block's north edge lies 277 um from the last VSS row and its south edge 87.5 um from the first VDD row. Fed at
these points as ideal sources, the block drops 0.094% on VDD and 0.129% on VSS at 8.51 ns (F36) and
0.100% and 0.147% at 7.5 ns (F37), against the 3% limit, so the chip's own grid keeps nearly all of it.
VSS drops the more, because of that 277 um end.

Clocks and reference pins
~~~~~~~~~~~~~~~~~~~~~~~~~

The block's clock arrivals below come from the own checks' clock tables of L27f
(``build/pnr/grade_8.51/clock_latency.tsv`` and ``grade_7.5/clock_latency.tsv``, which are equal, K10): every
register and SRAM clock pin, timed on the router's extraction with sign-off's RC factors and the 5% derates, early
and late. The hand-off check times the same trees on the hand-off SPEFs with a 0.15 ns transition at the pin, and
reads the same arrivals at both grades (K10, ``make check-handoff``).

=========  ======  ==================  ==================  ==================  ==================
clock      sinks   slow, early / late  fast, early / late  hand-off, slow      hand-off, fast
=========  ======  ==================  ==================  ==================  ==================
clk_core   11,465  1.629 to 2.181 ns   0.641 to 0.882 ns   1.655 to 2.207 ns   0.675 to 0.919 ns
clk_lane0  145     0.360 to 0.462 ns   0.149 to 0.193 ns   0.360 to 0.451 ns   0.183 to 0.230 ns
clk_lane1  145     0.343 to 0.429 ns   0.139 to 0.179 ns   0.334 to 0.407 ns   0.160 to 0.201 ns
clk_lane2  145     0.389 to 0.456 ns   0.165 to 0.196 ns   0.402 to 0.465 ns   0.192 to 0.224 ns
clk_apb    94      0.382 to 0.448 ns   0.162 to 0.190 ns   0.400 to 0.464 ns   0.191 to 0.220 ns
=========  ======  ==================  ==================  ==================  ==================

The standard part's trees reached their sinks in 1.346 to 1.904 ns (clk_core) and 0.393 to 0.452 ns (clk_apb) at
the slow corner on the hand-off check (release 2.0). On the same check the compact clk_core tree arrives about
0.3 ns later over about the same span, and its clk_apb tree at about the same time.

The hand-off SDCs count every port budget from the clock's arrival at one register clock pin, and these pins differ
from the standard part's. They are the same at both grades and in both modes (``func_references.tsv`` in
``build/handoff/run/grade_8.51/`` and ``grade_7.5/``, and ``build/handoff/run/shift_references.tsv``). The chip's
trees must be balanced to the arrival at these pins:

=========  ====================================================  ==================  ==================
clock      reference pin on L27f                                 slow, early / late  fast, early / late
=========  ====================================================  ==================  ==================
clk_core   ``u_fusion.transport_score[1][12]$_DFF_PP0_/CLK``     1.789 / 2.017 ns    0.712 / 0.811 ns
clk_lane0  ``spare_lane0_3/CLK``                                 0.368 / 0.447 ns    0.151 / 0.189 ns
clk_lane1  ``u_lane1.buffer[1][7]$_DFFE_PP0P_/CLK``              0.348 / 0.422 ns    0.143 / 0.176 ns
clk_lane2  ``u_lane2.buffer[0][6]$_DFFE_PP0P_/CLK``              0.395 / 0.454 ns    0.168 / 0.195 ns
clk_apb    ``u_apb.apb_prdata[2]$_DFFE_PP0P_/CLK``               0.386 / 0.443 ns    0.163 / 0.188 ns
=========  ====================================================  ==================  ==================

A new layout of the compact part can move these pins, so the chip takes them from the SDCs that come with the views
and not from this table. Both hand-off SDCs read on the hand-off views alone, propagate all five clocks and give
sign-off's port slacks within 0.0 ps, and both grades' timing models agree with flat timing of the hand-off netlist
within 3.4 ps at every compared port and both corners (K10, ``make check-handoff`` at ``GRADE=8.51`` and
``GRADE=7.5``). The port figures at the pins in Port timing below are the standard part's and were not measured on
the compact part.

Release 2.1
-----------

Release 2.1 is release 2.0's layout changed in metal only, at both grades. The chip sees two changes in function:

- ``ERROR.line_timeout`` is set only by a timeout signalled while a channel's active enable is 1, so it stays
  clear after ``rst_n`` and while every channel is stopped (``doc/interface.rst``, Error flags). Parts of revision 1
  set it at every timeout.
- ``ID`` reads 0x50504302. Its low byte is the part's revision, 0x01 on release 2.0 and earlier.

Everything else the chip sees is release 2.0's: outline, pins, LEF abstract, supply, clocks, modes, register map,
throughput and latency, and both grades. The base layers and Metal1, TopVia1 and TopMetal1 are unchanged, and the
masks Via1 to Via4 and Metal2 to Metal5 change. The GDS, netlist, SPEF, timing models and SDCs are new views of
the same footprint, built by ``make eco-handoff`` into ``build/eco/handoff/`` at the release commit, 711dfcd.

=========================  ==========================  ==========================
release 2.1                standard grade              133 MHz grade
=========================  ==========================  ==========================
setup / hold, sign-off     +0.904 / +0.059 ns (F17)    +0.143 / +0.059 ns (F18)
power on the workload      53.71 mW (F17)              57.31 mW (F18)
static IR drop, worst      0.089% (F17)                0.100% (F18)
=========================  ==========================  ==========================

The clock insertion, the port timing at the pins and the synchronizers' MTBF below are release 2.0's, and the
ECO's checks give the same figures within 2.3 ps (E3).

Erratum: clocks in release 2.1's SDCs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.1's hand-off SDCs (``pteropod_func.sdc``, ``pteropod_133_func.sdc`` and ``pteropod_shift.sdc``) propagate
the clocks only where the Tcl variable ``::clock_tree_built`` is set and true, as the block's own flow does. The
release keeps these views, so the chip's tool must either run ``set_propagated_clock [all_clocks]`` after reading
them or set ``::clock_tree_built`` to 1 before.

Read alone, the SDCs leave every clock ideal, and the routed block is timed without its clock trees. The lane inputs
count their budgets from the lane clock at its pin, so their hold slack then reads better than on the routed block by
the lane clock's insertion at the port registers, up to 0.549 ns (E3), and their setup slack worse by a little less.
The ports counted from a reference pin move by the skew between that pin and their own registers. The flow now
writes ``set_propagated_clock [all_clocks]`` into the hand-off SDCs without a condition, and ``make check-handoff``
reads each of them with nothing set beforehand and fails on a clock left ideal.

Release 2.0
-----------

Release 2.0 is one layout and one GDS for two speed grades of the block, with the same outline, pins, register map
and RTL as release 1.3. The chip team builds either part from the same views and picks the grade's constraints and
timing models.

=========================  ==========================  ==========================
                           standard grade              133 MHz grade
=========================  ==========================  ==========================
clk_core                   8.51 ns (117.5 MHz)         7.5 ns (133.3 MHz)
setup uncertainty          0.2553 ns                   0.225 ns
constraints                ``pteropod_func.sdc``       ``pteropod_133_func.sdc``
timing models              ``pteropod_slow.lib``,      ``pteropod_133_slow.lib``,
                           ``pteropod_fast.lib``       ``pteropod_133_fast.lib``
setup / hold, sign-off     +0.904 / +0.059 ns (F14)                 +0.143 / +0.059 ns (F13)
power on the workload      53.71 mW (F14), limit 56.0                 57.31 mW (F13), limit 63.5
static IR drop, VDD / VSS  0.089% / 0.083% (F14)                    0.100% / 0.094% (F13)
=========================  ==========================  ==========================

The clock insertion and the port timing at the pins are given below for both grades. Every other clock, port budget
and mode is the same in both, and the lane and APB figures do not depend on the grade. At 133 MHz the clk_core
outputs take about 0.4 ns more at the pins than their budgets, counted from the clock at the pin, so the chip must
balance its clk_core tree to the block's insertion in that grade (Port timing). Times that the block counts in core
cycles, such as ``LINE_TIMEOUT``, are 12% shorter in the 133 MHz grade.

Release 1.3
-----------

Release 1.3 is a new layout of release 1.2's RTL at the same outline, with the same pins placed by the same script
and the same register map. The chip sees the following changes:

- The block now states the clock stop rules that its clock sources must keep (``doc/interface.rst``, Clocks): a
  clock stops low after a high phase of at least half its signed-off period, its first rising edge after a restart
  comes at least half a period after the last falling edge, and no period is shorter than the signed-off one. An
  APB access waits through a clk_core stop. These rules describe what every release has needed, and they are now
  written down because a bench clock that broke the second one made flops of one clock see different edges (U2).
- What a line that lost samples carries is stated: its pixels in column order, at most 512, with undefined scores
  from the loss on, and no pixel at all for a line whose sync sample was lost. ``slip`` and ``skew_overflow`` say
  that a loss happened, not in which line.
- The layout holds 38 clusters of spare cells (below), so the cell count, power and clock figures differ from
  release 1.2's. Each lane clock has 145 sinks and clk_core 9,215. The block draws 53.49 mW on the workload
  instead of 51.79 mW.
- The views are built by ``make handoff`` into ``build/handoff/`` as before. There is no ECO view any more.

Spare cells
-----------

The block holds 38 clusters of spare cells, 132 scan flops with reset or with set and reset and 506 gates, with 240
tie cells (``doc/plan.rst``, Spare cells). Each lane cluster stands beside its receiver and holds enough for a change
of release 1.2's size in that lane. Every spare input sits on a tie cell of its own cluster, every output is open,
no scan chain passes a spare, and every spare flop is on a leaf of its area's clock tree. ``make report-spares``
lists each cluster with its unit, place and cells.

A fix in metal cuts the spares' tie connections and wires them to the logic, and the steps for a spare flop,
including its place in a chain, are listed in the plan. Such a fix changes the block's GDS, netlist, SPEF and
timing models, but not its outline, pins, abstract or supply, so the chip takes new views of the same footprint. The spares draw clock power on their leaves and are counted in the power figure above.

Views
-----

``make handoff`` builds the views from a clean checkout into ``build/handoff/``. Nothing in that folder is committed.

============================  ========================================================================
view                          content
============================  ========================================================================
``pteropod.gds``              the block with the kit's cells and SRAMs streamed in, metal fill included
``pteropod.lef``              abstract with signal pins on Metal2 and Metal3 and supply pins on TopMetal1
``pteropod_slow.lib``         ``func`` timing model at 8.51 ns, cells and SRAMs at slow_1p08V_125C, max RC
``pteropod_fast.lib``         ``func`` timing model at 8.51 ns, cells at fast_1p32V_m40C, SRAMs at
                              fast_1p32V_m55C, min RC
``pteropod_133_slow.lib``     the same at 7.5 ns, slow corner
``pteropod_133_fast.lib``     the same at 7.5 ns, fast corner
``pteropod.v``                the routed netlist, fill and decap cells left out
``pteropod_slow.spef``        parasitics with every capacitance 12% above the nominal extraction
``pteropod_fast.spef``        parasitics with every capacitance 12% below the nominal extraction
``pteropod_func.sdc``         the ``func`` constraints at 8.51 ns, ``constraints/func.sdc`` with the period fixed
``pteropod_133_func.sdc``     the ``func`` constraints at 7.5 ns, made in the same way
``pteropod_shift.sdc``        the ``shift`` constraints, ``constraints/shift.sdc``, for both grades
============================  ========================================================================

Each grade's SDC is written by ``scripts/grade_sdc.py`` from ``constraints/func.sdc`` with only the period fixed, so
it reads without the environment variable that the source file takes. The block's constraints count each port
budget from the clock's arrival at one register clock pin, which the sign-off tool's helper ``/opt/signoff/sdc.tcl``
picks near the mean arrival. The hand-off SDCs name these pins themselves in a ``PORT REFERENCES`` table and source
no file, so the chip reads them with the views above and the kit's own. The flow asks the helper for each clock's pin
in a session with the hand-off netlist and both corners' SPEFs, and ``scripts/handoff_sdc.py`` writes the pins in
place of the helper. ``make check-handoff`` reads each hand-off SDC with nothing but these views, finds every object
that it names, and gets every port's setup and hold slack at both corners equal to that of the original
constraints in the same session. Release 2.0's hand-off SDCs still sourced the helper.

=========  ====================================================================
clock      reference pin on release 2.0's database, both grades and both modes
=========  ====================================================================
clk_apb    ``u_apb.apb_prdata[16]$_DFFE_PP0P_/CLK``
clk_core   ``u_labeler.u_table.g_group[54].codes[3][1]$_DFFE_PP1P_/CLK``
clk_lane0  ``u_lane0.buffer[6][7]$_DFFE_PP0P_/CLK``
clk_lane1  ``u_lane1.buffer[0][6]$_DFFE_PP0P_/CLK``
clk_lane2  ``u_lane2.buffer[7][1]$_DFFE_PP0P_/CLK``
=========  ====================================================================

Sign-off times each corner in a session of its own, where the helper picks the pin nearest that corner's mean. The
port slacks then differ from those of the hand-off SDC by up to 0.8 ps at the slow corner and 1.5 ps at the fast one
(standard grade, ``func``). The two grades' models differ only in their library name and clk_core's
``minimum_period`` arc, into which the uncertainty enters.

The kit's extraction rules are nominal only. Sign-off times the slow corner with max RC and the fast corner with min
RC, 12% above and below the nominal capacitance, so each corner's SPEF is scaled by the same factor and each timing
model is written on its own corner's SPEF, with only that corner's libraries loaded. Nets without metal (unread SRAM
outputs and the unread APB inputs, 88 in all) are written with no capacitance, so the netlist reads with every driver
annotated.

The models are written from the ``func`` constraints without their driving cell, because the chip drives the ports.
In that mode ``scan_en`` and ``scan_mode`` are held low, and ``apb_penable`` and ``apb_pprot`` are not read by the
block, so these six ports have no arcs. No ``shift`` model is written.

The setup and hold arcs of the models include the block's 5% derates. Their clock-to-output arcs do not, so the chip
must apply 0.95 early and 1.05 late to the model's delay arcs, as the block's own constraints do. Timed without
these derates, the clk_core outputs read up to 175 ps better in setup and 162 ps better in hold at the slow corner.
With them, every compared port agrees with flat timing of the routed block within 2.6 ps at both corners (H2, and
``make check-handoff`` on release 1.3).

The abstract closes every layer from Metal1 to TopMetal1 over the whole block, so the chip can route over it only on
TopMetal2. The GDS holds metal fill on Metal1 to TopMetal1 inside the core, placed by the platform's fill rules. It
holds no TopMetal2 fill, since the chip's straps land there, and no Activ or GatPoly fill. The kit's density rules
are not part of the block's sign-off. Run once on the block (D2), they found Metal1 to Metal5 at 22.5 to 34.9% and
Activ at 32.9%, below the 35% minimum, with 37 windows of 800 um on Metal1 to Metal4 under 25%. The chip's fill pass
must therefore cover the block on every layer, and not only on TopMetal2.

Pins
----

The standard part's pins are given here, as pin centres along their edge from the south-west corner of the block,
in the routed DEF. The compact part's are in its own section.

=======  ========  ======================================  =====================  ====================
edge     layer     pins                                    position (um)          notes
=======  ========  ======================================  =====================  ====================
west     Metal3    ``lane2_data[11:0]``, ``lane2_sync``    y 616.56 to 626.64     ``clk_lane2`` 627.48
west     Metal3    ``lane1_data[11:0]``, ``lane1_sync``    y 714.84 to 724.92     ``clk_lane1`` 725.76
west     Metal3    ``lane0_data[11:0]``, ``lane0_sync``    y 774.48 to 784.56     ``clk_lane0`` 785.40
east     Metal3    ``rec_data[63:0]``, ``rec_valid``,      y 676.20 to 734.16
                   ``rec_ready``
east     Metal3    ``pix_score[15:0]``, ``pix_valid``,     y 755.16 to 794.64
                   ``pix_column[8:0]``
north    Metal2    ``apb_pprot[2:0]``, ``apb_penable``     x 432.96 to 435.84     not read
north    Metal2    ``apb_prdata[31:0]``, ``presetn``,      x 845.76 to 1,142.40
                   ``apb_pslverr``, ``apb_pready``,
                   ``apb_pwrite``, ``apb_psel``,
                   ``apb_paddr[11:0]``, ``apb_pwdata``,
                   ``apb_pstrb``, ``clk_apb``
north    Metal2    ``rst_n``, ``clk_core``                 x 1,358.88, 1,362.72
south    Metal2    ``scan_in[11:0]``, ``scan_out[11:0]``,  x 432.96 to 1,840.32   in the gaps between
                   ``scan_en``, ``scan_mode``                                     the south SRAMs
=======  ========  ======================================  =====================  ====================

The exact shape of every pin is in ``pteropod.lef``, which ``make check-handoff`` holds to the routed DEF: 254 pins
with the same names, layers, shapes and edges (H2).

Supply
------

The block's supply pins are TopMetal1 straps, 2.2 um wide, which run south to north across the whole core. Each rail
has one every 75.6 um, and the VDD and VSS straps alternate 37.8 um apart. Below them, Metal1 rails feed the rows, and Metal5 straps run west to east across
every SRAM to meet its upright Metal4 supply pins.

The chip's TopMetal2 straps must cross the block west to east and drop vias onto the TopMetal1 pins. TopMetal2 is
otherwise unused by the block. The standard part was analysed with one strap of each rail every 350 um, VDD at y = 87.5 +
350k um and VSS at y = 262.5 + 350k um from the south edge, which gives 148 VDD and 149 VSS feed points. The chip's
straps must be at least that dense. Denser straps feed the block at more points and drop less inside it.

The static IR drop limit is 3% of the supply on each rail. Inside the block, fed at those points as ideal sources,
the drop is 0.128% on VDD and 0.100% on VSS at 53.49 mW (typical corner, workload activity, run F10 of release
1.3; release 1.2 drew 51.79 mW and dropped 0.128% and 0.089%, release 1.0 69.75 mW with 0.093% and 0.089%). The chip's own grid and bumps drop in series with the
block, so their drop up to the strap crossings must stay within the remaining 2.9% of each rail. That share is an
estimate from these two figures, not a chip measurement. The block's power depends on the image: the labeler's clock
gates save most where lines need few merges, so a scene with many merges or lines that wait in the inbox draws more
than the workload.

Clocks
------

=========  ==========  ===================================================================
clock      period      notes
=========  ==========  ===================================================================
clk_core   8.51 ns     balanced tree from the north pin; 7.5 ns in the 133 MHz grade
clk_laneC  9.998 ns    forwarded by digitizer C, 100 MHz +/-200 ppm, tree inside the lane group
clk_apb    20 ns       APB side of the bridge only
=========  ==========  ===================================================================

The five clocks are asynchronous to each other. Every crossing has its own synchronizer inside the block, so the chip
must not time them together.

Insertion delay of the standard part from the clock pin to every register and SRAM clock pin, measured on the
routed block with the corner's hand-off SPEF, a 0.15 ns transition at the pin and the block's derates
(``make check-handoff``, the same at both grades):

=========  ======  =================  =================
clock      sinks   slow corner        fast corner
=========  ======  =================  =================
clk_core   9,215   1.346 to 1.904 ns  0.578 to 0.794 ns
clk_lane0  145     0.408 to 0.468 ns  0.197 to 0.226 ns
clk_lane1  145     0.406 to 0.466 ns  0.194 to 0.223 ns
clk_lane2  145     0.461 to 0.533 ns  0.210 to 0.245 ns
clk_apb    94      0.393 to 0.452 ns  0.187 to 0.215 ns
=========  ======  =================  =================

The sinks include the spare flops: 114 on clk_core, 5 on each lane clock and 3 on clk_apb. The SRAM clock pins of the
read clusters (``doc/plan.rst``, SRAM reads) are among the earliest clk_core sinks, one leaf buffer ahead of their
capture registers. Release 1.3's clk_core arrived 1.464 to 1.841 ns at the slow corner (F10).

The chip should balance its clk_core and clk_apb trees to the middle of these ranges. The models' own clock tree
delay for clk_core (1.417 to 1.814 ns slow) is narrower than the span of the sinks, so the table above is the one to
balance to.

In shift mode every clock pin runs at 25 MHz from the tester, and the trees are the same.

Synchronizers
-------------

Every crossing passes through two flops of the receiving clock, ``sync_bus`` for levels and Gray pointers and
``reset_sync`` for reset releases. The standard part's routed block has 38 first stages. Each is an
``sg13g2_sdfrbpq_1`` whose output drives only its second stage and one scan input, at most 46.6 fF with the wire at
the slow corner. The compact part's figure is in its own section.

================================  ======  ==========  ========================================
crossing                          flops   into        changes at most
================================  ======  ==========  ========================================
write pointer, each lane          4       clk_core    one bit per lane period
read pointer, each lane           4       clk_laneC   one bit per core period
slip request, each lane           1       clk_core    once per lane period
slip acknowledge, each lane       1       clk_laneC   once per lane period, as the request
APB request                       1       clk_core    once per APB period
APB acknowledge                   1       clk_apb     once per APB period, as the request
lane reset release, each lane     1       clk_laneC   once per four APB periods (assumed)
``presetn`` release               1       clk_apb     once per four APB periods (assumed)
core reset into clk_apb           1       clk_apb     once per four APB periods (assumed)
``rst_n`` release into clk_core   1       clk_core    once per four APB periods (assumed)
================================  ======  ==========  ========================================

A Gray pointer bit changes at a half, a quarter or an eighth of its counter's rate. A lane reset is released by an
APB write, and we give every reset release that rate, although pin resets are far rarer.

Each bit fails at the rate T_w f_clock f_data exp(-t_r / tau), and the rates of all bits add up to the block's. The
regeneration time constant tau and the window T_w come from ngspice runs of the kit's cell netlist and models
(``make mtbf``, run K1). T_w counts both sides of the balance point, although Q was seen to move only on the side that
captures. The resolution time t_r is the receiving period less the flop's clock-to-Q with 50 fF (simulated), its
Liberty setup, the clock skew between the two flops from the routed arrivals without common-path credit, 0.05 ns
for the wire and the constraints' setup uncertainty.

==========  ========  ==============  =================  ======================  ======================
corner      tau       T_w, data       T_w, reset         block MTBF at 8.51 ns   block MTBF at 7.5 ns
==========  ========  ==============  =================  ======================  ======================
slow        102 ps    70 ps           51 ps              2.4e15 years            1.4e11 years
typical     55 ps     33 ps           31 ps              1.4e44 years            2.1e36 years
==========  ========  ==============  =================  ======================  ======================

The clk_core crossings set the figure, with 5.96 ns of resolution time at 7.5 ns. The bar is 1,000 years at the slow
corner in both grades. The cell netlist has no layout parasitics and the runs have no mismatch, so a silicon tau
may be larger. At 7.5 ns the bar still holds for a tau of about 150 ps.

Port timing
-----------

The block's constraints count every port budget from the mean arrival of the clock at the port registers, as
sign-off does. At the pins the chip sees the figures below, from flat timing of the hand-off netlist and each
corner's SPEF with each budget counted from the clock edge at its pin, 5% derates and the constraints' uncertainties
included (``make check-handoff GRADE=8.51`` and ``GRADE=7.5``, worst port of each group, setup at the slow corner
and hold at the worse corner). Both grades' models agree with that flat timing within 1.0 ps at every compared port
and both corners.

=================================  ==========  =================================================================
ports                              clock       requirement or timing at the pins, standard grade (8.51 ns)
=================================  ==========  =================================================================
``laneC_data``, ``laneC_sync``     clk_laneC   setup 0.76 ns before the edge, hold 0.09 ns after it (slow)
``rec_ready``                      clk_core    setup 1.21 ns before the edge, hold 0.88 ns after it (slow)
APB inputs                         clk_apb     setup 2.39 ns before the edge, hold 0.04 ns after it (fast)
``rec_data``, ``rec_valid``        clk_core    clock to output at most 4.14 ns (slow), at least 0.83 ns (fast)
``pix_*``                          clk_core    clock to output at most 3.58 ns (slow), at least 0.81 ns (fast)
``apb_prdata``, ``pready``,        clk_apb     clock to output at most 1.80 ns (slow), at least 0.35 ns (fast)
``pslverr``
=================================  ==========  =================================================================

In the 133 MHz grade only the clk_core setup figures move, by the 30 ps of uncertainty: ``rec_ready`` needs 1.18 ns
of setup, and ``rec_data``, ``rec_valid`` and ``pix_*`` take at most 4.11 ns and 3.55 ns. Their budgets leave the
block 3.70 ns and 3.20 ns of the 7.5 ns period, so counted from the clock at the pin they miss by 0.41 ns and 0.35 ns,
where the standard grade keeps 0.57 ns and 0.63 ns. Counted from the mean arrival at the port registers, 1.35 to
1.90 ns after the pin, they pass, as sign-off shows. The chip must therefore balance its clk_core tree to the block's
insertion in the 133 MHz grade, or take the figures above into its own budget.

The lane inputs are signed off with 1.0 ns of minimum input delay against the lane clock at its pin, and that stays
the budget that the chip and the digitizer must keep: data must not change earlier than 1.0 ns after the lane clock
edge at the pin. The measured need is 0.08 ns, so the budget leaves 0.92 ns of margin. The hold needs of
``rec_ready`` and the APB inputs come from the clock insertion above, and a chip tree balanced to that insertion
removes them.

Every input is timed with ``sg13g2_buf_4`` as its driver and every output with a 20 fF load. The block buffers every
port that switches.

Resets and modes
----------------

===========  ==========  ==================================================================================
reset        min. low    notes
===========  ==========  ==================================================================================
``rst_n``    100 ns      asserted asynchronously, released through each domain's reset synchronizer
``presetn``  60 ns       APB bridge only
===========  ==========  ==================================================================================

Both may be released in any order. In functional mode ``scan_en`` and ``scan_mode`` must be tied low. In shift mode
both are high, and ``rst_n`` and ``presetn`` reach every clear straight past the bypassed synchronizers, so both
must stay high while a pattern shifts. Their timing against the test clocks is not signed off. ``scan_out`` is low in functional mode, because each chain's last flop reaches its port through an
AND with ``scan_mode``.

Scan
----

There are 12 chains. ``scan_in[i]`` feeds chain ``i`` and ``scan_out[i]`` ends it. Lengths are from the stitched
placement, and ``make scan-sim-routed`` shifts random patterns through every chain of the routed netlist.

========  ==========  ======
chains    clock       flops
========  ==========  ======
0 to 7    clk_core    1,135 or 1,136 each (9,084 in all)
8         clk_lane0   140
9         clk_lane1   140
10        clk_lane2   140
11        clk_apb     91
========  ==========  ======

The tester must shift at least 1,136 cycles to load the longest chain. No chain ends on a synchronizer's first
stage, and no chain passes a spare flop.
