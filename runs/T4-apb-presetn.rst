T4: presetn against a slow clk_core in the APB bridge
=====================================================

Release 3.0 (commit 35ff1d8) cleared the bridge's ``request`` and ``pending`` as soon as ``presetn`` fell. By then
the request could already have reached clk_core through ``u_req_sync``. In that case the register file carried the
withdrawn access out and raised its acknowledge. ``u_ack_sync`` keeps its state through ``presetn``, but the first
access after the release raised its request while the synchronized acknowledge was still low
(``request <= !acknowledge``). The stray acknowledge then completed it with the old ``core_rdata`` and ``core_err``.
The register file carried out the new access late, and its acknowledge completed the access after it, so
back-to-back accesses returned the previous access's result until the bus idled. A write was acknowledged before it
had landed. ``start`` also reloaded the held words while the core could still copy them for the withdrawn request.
All of this needs only that the withdrawn access's acknowledge reaches the bridge after the bridge has left reset.
A clk_core slower than signed off gives that, and so does a clk_core stop at the wrong moment. At 8.51 ns and 7.5
ns the acknowledge always arrived while ``presetn`` or its synchronizer still held the bridge, which is why the
existing ``presetn`` cases passed.

Fix
---

Commit 2ef223f changes ``rtl/apb_bridge.sv`` alone:

- ``request`` moves into a flop of its own that only the core-reset indicator (``core_running``) clears. It falls
  when the synchronized acknowledge is high and rises with ``start``. A request that ``presetn`` withdraws therefore
  stays high until its acknowledge arrives, and that acknowledge completes nothing, because ``pending`` is clear.
- ``start`` also needs ``request`` and ``acknowledge`` low and the bridge out of ``presetn`` (``apb_rst_n``). The
  held words are loaded only at ``start``, so they are stable from the rise of the request until the acknowledge
  has fallen. An access that finds the handshake busy waits in its access phase with ``pready`` low.
- ``pending``, ``pready``, ``pslverr`` and ``prdata`` are still cleared by ``presetn``. With clk_core's domain in
  reset, ``request`` and ``acknowledge`` are cleared, ``start`` is free and ``refuse`` ends the access in its first
  access cycle as before.
- The assertion ``apb_held_stable`` now holds the held words stable whenever the request or the acknowledge is high,
  and it is no longer disabled by ``presetn``.

The four-phase handshake and the crossings stay as they were. The reasons of the two APB crossings in
``signoff/pteropod_common.toml`` now state the qualifier that the RTL keeps, and the plan and the interface state
the rule: ``presetn`` clears the bus side only, and the first access after it waits until the core has finished
the withdrawn one.

Checks
------

Two new checks cover the fault. Both are short and fail on release 3.0's RTL.

- ``+test=presetn_slow_core`` in ``tb/pteropod_tb.sv`` (``make presetn-slow-core``, 2.2 s). The bus idles for 10
  APB cycles, then ``presetn`` withdraws a read or a write. It falls 0.37 to 58.37 ns after ``psel`` rises, 2 ns
  apart (the setup cycle and the first two access cycles), and stays low 60 to 65.2 ns. Four accesses follow back
  to back from the first cycle after the release: a read of another register, a write with its read, and a read of
  the withdrawn access's register. The APB server gained a back-to-back mode for this. Six registers hold distinct
  nonzero words. A read must return its register's word (old or new for a withdrawn write) or end with PSLVERR. The
  run has 60 cases at the run's own period, where every access must also keep to 2 to 12 wait states, and 60 at
  each of 20.3, 22.2, 24.0, 26.9, 30.0, 33.7 and 39.1 ns.
- ``tb/apb_bridge_tb.sv`` (``make bridge-unit``, 0.1 s) runs the bridge with a stand-in for the register file's
  access sequence. It has 100 cases at each of nine periods from 8.51 to 40 ns, with the fall 0.3 to 59.1 ns after
  ``psel``. It also fails if the held words moved in the core period before the core copied them. A last case
  lets the core reset fall as the core answers a withdrawn read, and every access must then end in its first access
  cycle with PSLVERR.

``make presetn-slow-core-previous`` and ``make bridge-unit-previous`` run the same checks on release 3.0's RTL
(``git archive 35ff1d8``). Each must fail on the listed checks alone, and each refuses a commit whose RTL passes.

On release 3.0's RTL::

    BENCH PRESETN clk_core 24.00 ns: 60 cases, 186 reads, 0 wrong, 0 with PSLVERR, up to 11 wait states
    BENCH ERROR 323015.1 ns [-] after presetn: read after its acknowledged write of 030 returned 000001d7, expected 000000d0 (clk_core 26.90 ns, presetn 26.4 ns after psel rose for a write of 088)
    BENCH ERROR 334055.1 ns [-] after presetn: read after its acknowledged write of 018 returned 00000000, expected 0174652d (clk_core 26.90 ns, presetn 36.4 ns after psel rose for a read of 084)
    BENCH SUMMARY test=presetn_slow_core pixels=0 records=0 errors=12 time=334755.1 ns
    BENCH FAIL
    the presetn_slow_core test fails on release 35ff1d8's RTL on its wrong reads alone

    BENCH BRIDGE clk_core 34.00 ns: 45 of 100 cases failed, 45 wrong reads, 44 held-word moves
    BENCH FAIL 206 errors
    the bridge's bench fails on release 35ff1d8's RTL on wrong reads and moved held words alone

Every error is a read that returned another access's word, or 0, the result of a write. The bench stops at 12
errors, all of them at 26.9 ns, so its later periods did not run on release 3.0.

After the fix::

    BENCH PRESETN clk_core 8.51 ns: 60 cases, 186 reads, 0 wrong, 0 with PSLVERR, up to 7 wait states
    BENCH PRESETN clk_core 39.10 ns: 60 cases, 186 reads, 0 wrong, 0 with PSLVERR, up to 23 wait states
    BENCH PASS
    BENCH BRIDGE core reset: 0 errors
    BENCH PASS

Results
-------

=======================================  ===============================  ========================
figure                                   release 3.0 (35ff1d8)            after the fix (2ef223f)
=======================================  ===============================  ========================
presetn_slow_core                        fail, 12 wrong reads at 26.9 ns  pass, 480 cases, 0 wrong
unit bench, 8.51, 20.0 and 22.2 ns       0, 0 and 0 of 100 failed         0 of 100 each
unit bench, 24.0 ns                      6 of 100 failed                  0 of 100
unit bench, 26.0 ns                      24 (24 held-word moves)          0 of 100
unit bench, 28.0 ns                      21 (0)                           0 of 100
unit bench, 30.0 ns                      12 (12)                          0 of 100
unit bench, 34.0 ns                      45 (44)                          0 of 100
unit bench, 40.0 ns                      6 (6)                            0 of 100
unit bench, core reset case              pass                             pass
most wait states after presetn, 8.51 ns  6                                7
most wait states, 20.3 / 24.0 ns         10 / 11                          13 / 12
sign-off bench (8.51 ns)                 19 of 19, runs 53.3 s            19 of 19, runs 50.5 s
=======================================  ===============================  ========================

The first access after the release now waits for the withdrawn access. At 8.51 ns the longest access of the run
took 7 wait states against 6 before, and at slower core clocks the wait grows with the core period. The sign-off bench on release 3.0's sources in the same session took 53.3 s,
so its runs over the 40 s budget come from the machine's load and not from the fix.

Other runs on the fix:

- ``signoff run signoff/pteropod_compact.toml --only bench --out build/signoff/bench_bridge`` gave ``PASS bench
  19 of 19 items passed, 46 s``.
- ``make slip-unit`` and ``make flag-unit`` passed (``BENCH CHECK 53 of 53 reads of ERROR as the rule gives``).
  ``make bench-previous`` and ``make flag-unit-previous`` still fail on release 2.0's RTL on their own checks alone.
- ``make lint`` passed. ``reset_alone``, ``reset_together``, ``apb`` and the ``coef_access`` cases passed at 7.5 ns
  as well, run directly in the simulator.
- ``python3 -m unittest`` ran 107 tests, all passing.
- ``make synth SYNTH_THREADS=4`` gave 54,604 cells with 9,595 registers (297 cells and 93 registers in ``u_apb``),
  and ``make xcheck`` passed on the RTL and the netlist (``xcheck: no control output was unknown after reset``).

Not checked
-----------

- Sign-off's rtl, structure and crossings checks were not run. ``start`` now reads ``apb_rst_n`` as data, as
  ``refuse`` already reads ``core_running``, and ``request`` takes its reset from ``core_running`` instead of
  ``apb_rst_n``. Neither change has been through those checks.
- Equivalence, gate-level simulation and the layout were not run. Release 3.0's netlist and layout no longer
  match the RTL, so the part needs a new layout or an ECO of the bridge before a release.
- Both checks use register accesses only. The wait states of the first access after ``presetn`` withdrew a
  coefficient access were not measured at the signed-off periods.
- A clk_core stop during a withdrawn access was not simulated. The next access then waits until clk_core runs
  again, as any access does.
- The simulator resolves every synchronizer on the first edge after its input changes. The unit bench's stand-in
  follows ``register_file.sv``'s sequence but is not that file.
- ``presetn_slow_core`` is not in the bench list of ``design.json``, so sign-off does not run it.
