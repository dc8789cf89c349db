T2: release 2.1 benches on the patched copy and on release 2.0's RTL
=====================================================================

``eco/tests.patch`` changes a copy of the bench (``make eco-source``) and leaves ``tb/``, ``model/`` and the
workload case as they are. It sets the bench's ID to 0x50504302, lets the lane clocks restart with half a period
low after a hold as clk_core already does, and adds three things:

- a ``line_timeout`` test: three expiries with every channel stopped after ``rst_n``, read around each expiry; the
  fourth expiry with the channels enabled and the lanes silent, at core cycle ``reset_cycle + 2 + n * 4096``; twenty
  16-cycle timeouts with every channel stopped; a scan stopped between lines before its timeout, whose open
  particles must still leave; a stop written in mid-line, which must set the flag; and ID in the first access
  after ``rst_n`` alone, ``presetn`` alone and both. It runs in design.json's run 12 after ``buffer_depth``, since
  the bench takes 12 runs.
- a unit bench of the register file, ``tb/timeout_flag_tb.sv`` (``make eco-unit``), that drives the timeout and
  the copy of the enables to the cycle: steady enables 0 to 7, an enable falling, rising or partly set from two
  cycles before to two cycles after the timeout's cycle, direct and staged writes, and a write of 1 to bit 7 from
  two cycles before to two after the set, with the enables at 7 and at 0. It checks 53 reads.
- a sweep of ``presetn`` over the core's copy of a THRESHOLD write, 0.5 to 6.5 ns after the setup edge in three
  clk_apb phases, after which THRESHOLD must read the old or the new word. It catches control mutant 91
  (``u_apb.start`` stuck at 1) at both grades.

Runs on release 2.0's RTL
-------------------------

``make eco-case-previous`` (seed 14, 8.51 ns) fails with exactly the release's seven checks and no other::

    ID reads 50504301
    ID in the first access after rst_n alone: 000 reads 50504301, expected 50504302
    line_timeout set with every channel stopped in 18 of 28 reads around expiries 1 to 3
    line_timeout set by a 16-cycle timeout with every channel stopped: ERROR 00000080
    [timeout_last_line] line_timeout set by the timeout after the scan stopped: ERROR 00000080
    [timeout_last_line] ID in the first access after presetn alone: 000 reads 50504301, expected 50504302
    [timeout_last_line] ID in the first access after rst_n and presetn: 000 reads 50504301, expected 50504302

At 7.5 ns (``ECO_PERIOD=7.5``) the same seven fail, with 15 of 24 reads set. ``make eco-unit-previous`` fails too,
for example ``three timeouts with enable 000: ERROR 00000080, expected line_timeout 0``.

Runs on the patched copy
------------------------

``make eco-unit`` gives 53 of 53 reads as the rule says. ``make eco-case`` passes at 8.51 and 7.5 ns: no flag in
28 reads around the stopped expiries, expiry 4 at core cycle 16,386, ERROR 0 after the short timeouts, 10 of 10
records with ERROR 0 after the stopped scan, and ERROR 0x80 for the stop written in mid-line.

Sign-off's function group on the patched copy (``--only lock,design,bench,coverage,mutants``):

=============================  ======================  ======================
figure                         8.51 ns                 7.5 ns
=============================  ======================  ======================
bench runs                     19 of 19 pass           19 of 19 pass
lines / branches               98.92% / 97.10%         98.92% / 97.10%
mutants / control mutants      27 of 30 / 15 of 20     27 of 30 / 15 of 20
mutant 91                      caught                  caught
survivors                      2, 14, 27, 93, 94, 95, 96, 99 at both grades
sum of the bench's run times   36.8 s                  31.7 s
=============================  ======================  ======================

Release 2.0's bench caught 14 of 20 control mutants at 7.5 ns (F16), so the release reaches 15 of 20 at both
grades. ``make eco-xcheck`` passes on the patched RTL and its netlist with the patched four-state bench (29,026 core
and 12,350 APB edges, no unknown control output after reset).

Checks seen to fail on copies of the RTL broken by hand: the flag on the staged ``CTRL.enable`` (unit bench and the
mid-line stop), the clear winning over the set (unit bench), the expiry 16 cycles late (the flag's stated time), and
``u_apb.start`` stuck at 1 (the ``presetn`` sweep at both grades).

Weaknesses
----------

- The bench's check of ``pready`` and ``pslverr`` just after ``presetn`` falls now starts once the power-on pulse
  has released the resets. With the new variables, the simulator's random start of run ``reset_together`` (seed 4)
  failed it at 1.2 ns on the unmutated RTL: at that first fall a reset synchronizer that powered up asserted gives
  its flops no edge. The check is narrower than before.
- The sum of the bench's run times is near sign-off's 40 s. One trial at 7.5 ns on a loaded machine took 40.6 s.
- The top-level check of the flag's time is as tight as an APB read around the expiry (8 cycles). The cycle-exact
  rule, and a write of 1 to bit 7 in the cycle of a set, are checked in the unit bench alone.
- ``model/pteropod_model.py`` still sets ``line_timeout`` at every timeout. The stopped-scan check takes its
  records from ``timeout_last_line``'s files, and the bench leaves bit 7 out of the expected flags there.
