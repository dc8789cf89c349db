H1: the hand-off views against the routed block
================================================

We checked the chip's views of the R3 layout (``build/pnr/final.odb`` with metal fill) with ``make check-handoff``
on commit 9bb3269. Three of the four items pass. The fourth, parasitic annotation, fails on 85 one-pin nets and
stays in as a listed miss.

Stale views
-----------

The views first found beside the layout had been written from the database before the final stage was rerun with
metal fill. Their stamps no longer matched, so ``make handoff`` wrote them again (the layout stages did not rerun).
The abstract and the netlist came out byte for byte the same. The GDS, the SPEF and both models changed. Timed flat,
the old netlist and SPEF gave a clk_core latency of 1.265 to 1.619 ns at the slow corner, against 1.306 to 1.650 ns
from the database, so the check's SPEF comparison would have failed them. The old views also read record outputs up
to 100 ps better in setup slack.

Method
------

Every corner is timed in sessions of its own, each loading only that corner's cells and SRAMs:

- flat: the hand-off netlist ``pteropod.v`` with ``pteropod_slow.spef``,
- model: a wrapper with the block's 252 signal ports around the ``pteropod`` cell of the corner's model,
- tree: ``final.odb``, extracted again with the platform's ``rcx_patterns.rules``.

Every side takes the same constraints. These are the ``func`` clocks, uncertainties, case analysis and port budgets,
with the port delays counted from the clock at its port, a 0.15 ns transition on every input, 20 fF on every output
and the block's derates (0.95 and 1.05 on cells and nets). The flat and tree sides use one nominal RC set, from the
flow's only extraction rules, at both corners. The models were written on the same SPEF, so the model side carries
that RC set inside its arcs, and the wrapper adds no wire.

The port tolerance is 20 ps on each port's worst setup and hold slack. That is less than the 50 ps hold uncertainty
of the constraints and 0.2% of the clk_core period. The latency tolerance between the hand-off SPEF and the
database is also 20 ps.

Results
-------

Excerpt of the check::

    ok   abstract:size: LEF 2804.760 x 1402.380 um, DEF 2804.760 x 1402.380 um
    ok   abstract:pins: 254 pins in both, 254 in the LEF, 254 in the DEF
    ok   abstract:edges: all 254 pins agree
    FAIL annotation:slow: 85 unannotated drivers (0 of them with a load), 0 partly annotated
    FAIL annotation:fast: 85 unannotated drivers (0 of them with a load), 0 partly annotated
    ok   ports:slow:clk_core: 92 ports (0 without a path on both sides), worst model less flat: setup -0.6 ps
    ok   latency:clk_core:slow: 1.306 to 1.650 ns over 9101 pins, hand-off SPEF 1.306 to 1.650 ns

=========================================  ============================================================
item                                       result
=========================================  ============================================================
die size                                   2804.76 x 1402.38 um in both
pins in LEF, DEF and both models           254, 254, 252 + VDD/VSS as supply pins
signal pins by layer and edge              Metal2 north 92, Metal2 south 26, Metal3 east 92, west 42
supply pins                                VDD and VSS, 39 TopMetal1 shapes each, inside, equal in both
model sessions                             4 libraries each, all of their own corner, SDC without driver
unannotated drivers (slow, fast)           85, 85 (fail; none of them drives a load)
=========================================  ============================================================

The 85 unannotated drivers are one-pin nets without any wire: 84 SRAM read-data bits that nothing reads (the A and
B outputs of the three ALN macros, LBL and BLOB0) and ``rebuffer10298``, an inverter that repair left on
``net10297`` with no load. The extraction writes nothing for a net without metal. Sign-off asks only that every
loaded net be annotated, so these nets do not show there.

Port slack, model less flat, over every port of each group (worst slack given as flat / model):

=========  ==========  ======  ==================  ===========  ==================  ==========
corner     clock       ports   worst setup         max diff     worst hold          max diff
=========  ==========  ======  ==================  ===========  ==================  ==========
slow       clk_laneC   3 x 13  +4.856 / +4.856     0.6 ps       +0.940 / +0.941     0.7 ps
slow       clk_core    92      +0.790 / +0.790     0.6 ps       -0.952 / -0.952     0.1 ps
slow       clk_apb     84      +8.757 / +8.756     0.7 ps       -0.005 / -0.005     0.1 ps
fast       clk_laneC   3 x 13  +5.077 / +5.077     0.5 ps       +0.921 / +0.921     0.6 ps
fast       clk_core    92      +2.684 / +2.684     0.4 ps       -0.447 / -0.447     0.1 ps
fast       clk_apb     84      +9.722 / +9.722     0.4 ps       -0.046 / -0.046     0.1 ps
=========  ==========  ======  ==================  ===========  ==================  ==========

``apb_penable`` and ``apb_pprot[2:0]`` have no path on either side and are left out of the APB count. The negative
hold slacks are those of ``rec_ready`` and the APB inputs with 0 ns of minimum input delay against the clock at the
port. The block's own constraints count these budgets from the mean register clock arrival, which is why sign-off
does not show them. At the port, ``rec_ready`` must stay stable 0.952 ns (slow) and 0.447 ns (fast) after the clock
edge, and the APB inputs 0.005 ns and 0.046 ns, the 50 ps hold uncertainty included.

Insertion delay from the clock port to every register and SRAM clock pin, from the database with extraction, early
and late arrivals with derates. The hand-off netlist and SPEF gave the same figures to 0.1 ps.

=========  ======  =================  =================  ================================
clock      pins    slow               fast               model's own tree (slow, fast)
=========  ======  =================  =================  ================================
clk_core   9101    1.306 to 1.650 ns  0.599 to 0.756 ns  1.374 to 1.571, 0.631 to 0.720
clk_lane0  137     0.409 to 0.479 ns  0.202 to 0.232 ns  none
clk_lane1  137     0.439 to 0.511 ns  0.212 to 0.246 ns  none
clk_lane2  137     0.465 to 0.536 ns  0.223 to 0.260 ns  none
clk_apb    91      0.408 to 0.467 ns  0.195 to 0.223 ns  0.429 to 0.444, 0.205 to 0.213
=========  ======  =================  =================  ================================

These are at a 0.15 ns clock transition at the port. With the ``func`` constraints' ``sg13g2_buf_4`` driving the
clock port, ``build/pnr/reports/clock_latency.tsv`` gives 1.277 to 1.623 ns for clk_core and 0.451 to 0.530 ns for
clk_lane0 at the slow corner.

Derates in the models
---------------------

The models' setup and hold arcs hold the block's derates, but their clock-to-output arcs do not. The timer does not
derate check arcs, so the comparison above applies the derates on the model side as well and agrees to 1 ps. With
the model side left without derates, its outputs read better than flat timing in both setup and hold. This was
measured once, outside the make target:

=========  ==============================  ==============================
corner     clk_core outputs, setup / hold  clk_apb outputs, setup / hold
=========  ==============================  ==============================
slow       +175 / +162 ps                  +57 / +55 ps
fast       +74 / +69 ps                    +25 / +24 ps
=========  ==============================  ==============================

The chip must therefore apply the block's derates (0.95 early, 1.05 late) to the model's delay arcs. Without them,
its hold checks on these outputs are up to 162 ps optimistic.

Misses and weaknesses
---------------------

- Annotation fails with 85 unannotated drivers at each corner, as above. It stays a failing check until the SPEF
  covers one-pin nets or the netlist loses them.
- The SPEF is one nominal RC set, while sign-off times the slow corner with max RC and the fast corner with min RC,
  about 11% from nominal. Both models and the flat side use the nominal set. One flat run per corner with every
  capacitance of the SPEF scaled (resistance left as it was) gave, against the nominal: at slow with 1.12, clk_core
  outputs lost 30 to 216 ps of setup slack and the clk_core latency rose to 1.357 to 1.712 ns; at fast with 0.88,
  clk_core outputs lost up to 72 ps of hold slack and the latency fell to 0.577 to 0.728 ns. The models are
  optimistic by about that much against sign-off. The scaled runs were made outside the make target.
- The model's own clock tree delay is narrower than the span of the sinks (clk_core 1.374 to 1.571 ns against
  1.306 to 1.650 ns at slow), and the timer gives none for the lane clocks, which drive no output. It is reported
  but not judged, so a chip tree built on it alone must allow for the full span above.
- Each port is compared at one input transition (0.15 ns) and one load (20 fF). Other points of the tables are
  untested.
- Only the ``func`` mode has a model. The ``shift`` constraints are handed over, but no shift model is written or
  checked.
- The models' sessions warn that path exceptions with ``-through`` or ``-to`` are left out. No compared port path
  is under such an exception, so the comparison cannot show their effect.
- ``make check-handoff-bad`` is not part of ``make ci``.

Run times on 4 threads a session, two sessions at a time: abstract, netlist and SPEF 3.5 s, each model 18 s, the
flat sessions 1.7 to 1.9 s, the model sessions 0.04 s, the tree sessions 6.1 to 6.3 s, and the whole check 11 s.
