B2: clk_core stop swept over the phase of the lane clock
=========================================================

``make core-stop-sweep`` runs ``tb/core_stop_sweep_tb.sv`` on ``lane_receiver`` alone (with ``sync_bus`` and
``reset_sync``), in the team's simulator, on release 2.0's RTL, which is release 1.3's and unchanged. The lane clock
runs at the nominal 10 ns and sends a counting stream. Each trial resets the receiver, runs 40 clk_core edges, and
lengthens the interval after the 40th rising edge, which falls at the trial's phase after a rising edge of the lane
clock, then drains 40 lane samples. A sample counts as lost if the words read skip a value or ``slip`` rises, and a
trial in which only one of the two happens is an error. For each phase the interval grows from one core period in
steps of 0.25 ns up to the first loss. The phases are 0.125 ns to 9.875 ns in steps of 0.25 ns, off the lane
edges, so that no core edge of a trial falls in the time step of a lane edge.

The run::

    stop: period 8.510 ns, 40 phases, loss-free interval 43.01 to 49.76 ns (worst at phase 6.875 ns), 24.50 ns after the allowance of 18.51 ns, claim 20.00 ns
    stop: period 7.500 ns, 40 phases, loss-free interval 45.00 to 49.75 ns (worst at phase 4.875 ns), 27.50 ns after the allowance of 17.50 ns, claim 20.00 ns
    BENCH PASS

Rows of the log at a few phases (longest loss-free interval)::

    phase       8.51 ns     7.5 ns
    0.125 ns    49.76 ns    49.75 ns
    3.125 ns    46.76 ns    46.75 ns
    4.875 ns    45.01 ns    45.00 ns
    5.125 ns    44.76 ns    47.25 ns
    6.875 ns    43.01 ns    45.50 ns
    9.875 ns    43.01 ns    45.00 ns

The figure falls by 0.25 ns for each 0.25 ns of phase: a sample is lost at a fixed lane edge, so a later stop edge
leaves a shorter interval before it. It jumps back where one of the two core edges before the stop edge crosses a lane edge (near phases 7.0 and
8.5 ns at 8.51 ns, 5.0 and 7.5 ns at 7.5 ns), which changes how far the read side had got before it stopped.
The worst phase gives 43.0 ns at 8.51 ns and 45.0 ns at 7.5 ns, above the 35 ns and 37 ns of the cycle model that
the interface quoted before; that model was not run against the RTL and was pessimistic.

The simulation resolves each synchronizer on the first edge after its input changes. Two crossings decide the
figure in silicon: the write pointer into clk_core at the stop edge, which one edge late delays the first read after
the stop by one core period, and the read pointer back to the lane side, which one edge late keeps the buffer full
for one more lane period. The bench takes one period of each clock off every phase's figure (18.51 ns at 8.51 ns,
17.50 ns at 7.5 ns), which leaves 24.5 ns and 27.5 ns, and fails if any phase falls under two lane periods (20 ns).
This allowance is reasoned and not simulated. The interface now tells sources to count on two lane periods; it had
said three, which holds only if no synchronizer resolves late.

``make core-stop-sweep-bad`` runs the two wrong cases, and each failed with its own message: ``+claim_ns=50``
(``BENCH FAIL period 8.510: loss-free interval 43.01 ns at phase 6.875 ns less the allowance of 18.51 ns is under
the claim 50.00 ns``, and the same at 7.5 ns), and ``+max_ns=40``, which ends every phase's sweep before its first
loss (``no sample lost with intervals up to 40.00 ns``, 80 errors). Each trial must also read at least 60 words.

The run takes under a second. Not done: the sweep covers one lane receiver, not the whole block with its skew FIFOs
and deskew; the lane clock runs at its nominal period, not at +/-200 ppm; and the phases have a 0.25 ns step.
