S5: scan shift simulation in the team's simulator
=================================================

The scan shift simulation was built with Verilator until now. We ran the same bench (``tb/scan/scan_tb.sv``,
unchanged) in the team's simulator on the placed and routed netlists of release 1.0 (commit a327f38) with their
chain report, and on ``tests/cases/scan_bad``. Every run used seeds 1 to 4 and 4 simulation threads. Two cell views
were tried:

- cells read from the typical Liberty by Yosys, with ``tb/scan/sg13g2_slgcp_1.v`` for the clock gate, as before
- the kit's Verilog cell models without their specify blocks

Each view ran from two start states. In four states every flop starts unknown. In the simulator's two-state mode,
applied to ``pteropod`` and every cell below it, the flops start from values drawn from the seed, as Verilator's
random reset does. Every combination gave the right verdict:

=======================  ==================  ==================  ==================  ==================
netlist                  Liberty, 4 states   Liberty, random     kit, 4 states       kit, random
=======================  ==================  ==================  ==================  ==================
placed                   12 of 12, 1.3-2.1   12 of 12, 2.6-2.9   12 of 12, 0.7       12 of 12, 82-95
routed                   12 of 12, 1.3-1.4   12 of 12, 2.2-2.4   12 of 12, 0.6-0.8   12 of 12, 102-114
scan_bad                 5 9 11 fail         5 9 11 fail         5 9 11 fail         5 9 11 fail
=======================  ==================  ==================  ==================  ==================

Each entry gives the chains that shifted with every seed, or those that failed, and the wall seconds per seed with
the compile. On the good netlists all four runs of a seed printed identical PASS lines. On ``scan_bad`` only the
line of chain 11 differed, because its gated-off flops keep their start values. The kit's models with a random
start ran more than 100 times slower than in four states, since the simulator runs them at its plain pace in that
mode. A probe bench, not kept, showed that the random start takes effect on the placed netlist (``scan_out`` read
``100001011000``, ``001011100001`` and ``000000001011`` at 1 ns for three seeds, all unknown in four states).

``make scan-sim``, ``make scan-sim-routed`` and ``make scan-sim-bad`` now run in the team's simulator, with the
Liberty cells and the random start, because that keeps the cell views and the start state that Verilator had. The
pass lines and the bad-case rule did not change::

    chain_lengths: 12 chains, 9586 flops, longest 1136
    scan: all 12 chains shift with seed 1
    ...
    scan: all 12 chains shift with seed 4
    FAIL chain 5: clk_core, length 3, 28 of 73 bits wrong, first at shift cycle 4
    FAIL chain 9: clk_lane1, length 3, 45 of 73 bits wrong, first at shift cycle 3
    FAIL chain 11: clk_apb, length 3, 50 of 73 bits wrong, first at shift cycle 3
    scan-sim fails on tests/cases/scan_bad as it must

Wall time of each make target (four seeds, cell views and compiles included):

=======================  ===============  ===============
target                   before           after
=======================  ===============  ===============
``scan-sim``             48.4 s           11.6 s
``scan-sim-routed``      55.7 s           10.7 s
``scan-sim-bad``         5.6 s (a)        0.6 s
=======================  ===============  ===============

(a) The ``scan-sim`` run on the wrong case alone.

The Verilator runs used the previous recipe on 4 cores, although it asks for 8 build jobs. The checks were seen to
fail as follows:

- one cut link in the placed netlist (chain 4, position 500, scan input taken from the functional input) failed on
  chain 4 alone with every seed, first wrong bit at shift cycle 1135 to 1138
- ``scan-sim-bad`` with a list of ``5 9`` in place of ``5 9 11`` failed
- ``scan-sim`` with the simulator missing from the path failed on every seed

The commands and the simulator's messages are in ``tools/logs/scan_sim.txt``. We did not run ``make signoff``,
which calls both good targets, with the new recipe, and we did not use the netlists of a newer layout. The shift is
checked at zero delay, so it says nothing about hold on the chains. The two-state mode is a trial in its current
release, and a four-state run of the same seeds is the check to repeat after a version change.
