Integration notes
=================

Pteropod is delivered as a hard block for the readout chip, with one instance per chip. It measures 2,804.76 x
1,402.38 um and is placed with its lane pins on the west edge, facing the digitizers. These notes cover what the chip
needs to place, feed, clock and time it. The function and the registers are in the interface note
(``doc/interface.rst``), and the derivations in the plan (``doc/plan.rst``).

The figures are measured on the routed database of release 1.2 that ``make signoff`` builds, by ``make
eco-check-handoff`` and the ECO's sign-off run (run M6 in ``runs/``), unless another run is named or they are called
estimates. The SRAMs are timed from the kit's slow and fast Liberty views.

Release 1.2
-----------

Release 1.2 is an ECO on release 1.1's routed block. The chip sees one change, in the behaviour of ``slip`` in
``ERROR_FLAGS``: every lost sample now sets it within 8 lane plus 13 core periods, at any ratio of clk_core to the
lane clock and after either clock has stopped (``doc/interface.rst``). Release 1.1 and earlier behave as before.
The outline, pins, LEF, register map and supply straps are those of release 1.1, and sign-off's frozen
check holds the ports, pins, pin order and outline to release 1.1's routed DEF. Each lane clock now has 140 sinks
instead of 137, so the lane insertion figures below are new, and scan chains 8 to 10 hold 140 flops. The block
draws 51.79 mW on the workload instead of 51.72 mW. The views of release 1.2 are built by ``make eco-handoff``
into ``build/eco/handoff/``, with the same names as below.

Views
-----

``make handoff`` builds release 1.1's views from a clean checkout into ``build/handoff/``, and ``make eco-handoff``
those of release 1.2 into ``build/eco/handoff/``. Nothing in those folders is committed.

============================  ========================================================================
view                          content
============================  ========================================================================
``pteropod.gds``              the block with the kit's cells and SRAMs streamed in, metal fill included
``pteropod.lef``              abstract with signal pins on Metal2 and Metal3 and supply pins on TopMetal1
``pteropod_slow.lib``         ``func`` timing model, cells and SRAMs at slow_1p08V_125C, max RC
``pteropod_fast.lib``         ``func`` timing model, cells at fast_1p32V_m40C, SRAMs at fast_1p32V_m55C, min RC
``pteropod.v``                the routed netlist, fill and decap cells left out
``pteropod_slow.spef``        parasitics with every capacitance 12% above the nominal extraction
``pteropod_fast.spef``        parasitics with every capacitance 12% below the nominal extraction
``pteropod_func.sdc``         the ``func`` constraints, ``constraints/func.sdc``
``pteropod_shift.sdc``        the ``shift`` constraints, ``constraints/shift.sdc``
============================  ========================================================================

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
With them, every compared port agrees with flat timing of the routed block within 2.6 ps at both corners (H2).

The abstract closes every layer from Metal1 to TopMetal1 over the whole block, so the chip can route over it only on
TopMetal2. The GDS holds metal fill on Metal1 to TopMetal1 inside the core, placed by the platform's fill rules. It
holds no TopMetal2 fill, since the chip's straps land there, and no Activ or GatPoly fill. The kit's density rules
are not part of the block's sign-off. Run once on the block (D2), they found Metal1 to Metal5 at 22.5 to 34.9% and
Activ at 32.9%, below the 35% minimum, with 37 windows of 800 um on Metal1 to Metal4 under 25%. The chip's fill pass
must therefore cover the block on every layer, and not only on TopMetal2.

Pins
----

Positions are the pin centres along their edge, from the south-west corner of the block, in the routed DEF.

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
otherwise unused by the block. The block was analysed with one strap of each rail every 350 um, VDD at y = 87.5 +
350k um and VSS at y = 262.5 + 350k um from the south edge, which gives 148 VDD and 149 VSS feed points. The chip's
straps must be at least that dense. Denser straps feed the block at more points and drop less inside it.

The static IR drop limit is 3% of the supply on each rail. Inside the block, fed at those points as ideal sources,
the drop is 0.128% on VDD and 0.089% on VSS at 51.79 mW (typical corner, workload activity, run M6 of release 1.2;
release 1.1 drew 51.72 mW and dropped 0.128% and 0.088%, release 1.0 69.75 mW with 0.093% and 0.089%). The chip's own grid and bumps drop in series with the
block, so their drop up to the strap crossings must stay within the remaining 2.9% of each rail. That share is an
estimate from these two figures, not a chip measurement. The block's power depends on the image: the labeler's clock
gates save most where lines need few merges, so a scene with many merges or lines that wait in the inbox draws more
than the workload.

Clocks
------

=========  ==========  ===================================================================
clock      period      notes
=========  ==========  ===================================================================
clk_core   8.51 ns     balanced tree from the north pin
clk_laneC  9.998 ns    forwarded by digitizer C, 100 MHz +/-200 ppm, tree inside the lane group
clk_apb    20 ns       APB side of the bridge only
=========  ==========  ===================================================================

The five clocks are asynchronous to each other. Every crossing has its own synchronizer inside the block, so the chip
must not time them together.

Insertion delay from the clock pin to every register and SRAM clock pin, measured on the routed ECO block with the
corner's hand-off SPEF, a 0.15 ns transition at the pin and the block's derates (M6, ``make eco-check-handoff``):

=========  ======  =================  =================
clock      sinks   slow corner        fast corner
=========  ======  =================  =================
clk_core   9,101   1.365 to 1.743 ns  0.578 to 0.737 ns
clk_lane0  140     0.413 to 0.514 ns  0.198 to 0.244 ns
clk_lane1  140     0.526 to 0.673 ns  0.235 to 0.294 ns
clk_lane2  140     0.427 to 0.508 ns  0.203 to 0.241 ns
clk_apb    91      0.299 to 0.342 ns  0.149 to 0.172 ns
=========  ======  =================  =================

The same check on release 1.1 (M5) gives the same clk_core and clk_apb figures, and 137 sinks per lane at 0.417 to
0.478, 0.525 to 0.605 and 0.426 to 0.491 ns at the slow corner. The new sinks are internal registers of the slip
crossing, and the insertion at the lane port registers, to which the port budgets count, is 0.544, 0.621 and
0.566 ns at most (E2).

The chip should balance its clk_core and clk_apb trees to the middle of these ranges. The models' own clock tree
delay for clk_core (1.437 to 1.660 ns slow, M6) is narrower than the span of the sinks, so the table above is the one to
balance to.

In shift mode every clock pin runs at 25 MHz from the tester, and the trees are the same.

Port timing
-----------

The block's constraints count every port budget from the mean arrival of the clock at the port registers, as
sign-off does. At the pins the chip sees the figures below, from flat timing of the routed block with each budget
counted from the clock edge at its pin, 5% derates and the constraints' uncertainties included (H2, worst port of
each group, setup at the slow corner and hold at the worse corner).

=================================  ==========  =================================================================
ports                              clock       requirement or timing at the pins
=================================  ==========  =================================================================
``laneC_data``, ``laneC_sync``     clk_laneC   setup 0.67 ns before the edge, hold 0.08 ns after it (fast)
``rec_ready``                      clk_core    setup 1.12 ns before the edge, hold 0.99 ns after it (slow)
APB inputs                         clk_apb     setup 2.29 ns before the edge, hold 0.05 ns after it (fast)
``rec_data``, ``rec_valid``        clk_core    clock to output at most 3.88 ns (slow), at least 0.81 ns (fast)
``pix_*``                          clk_core    clock to output at most 3.08 ns (slow), at least 0.81 ns (fast)
``apb_prdata``, ``pready``,        clk_apb     clock to output at most 1.24 ns (slow), at least 0.40 ns (fast)
``pslverr``
=================================  ==========  =================================================================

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
both are high. ``scan_out`` is low in functional mode, because each chain's last flop reaches its port through an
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
stage.
