K1: synchronizer MTBF from a characterization of the first-stage flop
=====================================================================

The block had no MTBF for its synchronizers. ``make mtbf`` now characterizes the first-stage cell in ngspice with
the kit's models and cell netlist, and combines tau and T_w with the resolution time of every synchronizer bit in the
routed database of release 2.0 (the M8 database, read with ``PNR_DIR`` set to it).

The netlist check found 38 first stages in 20 crossings, all ``sg13g2_sdfrbpq_1``, none ``_2``. Each drives its
second stage's D and one scan input. The largest load is 46.6 fF (``u_reset_core.stage1``, wire from the slow SPEF
and both pins from Liberty), and the runs load Q with 50 fF. Scan enable and scan data are low and the reset is high,
except in the reset-release runs. Clock and data are linear ramps of 0.15 ns and 0.25 ns from rail to rail.

Method
------

For each corner and edge, a bisection finds the data offset at which the capture flips, to 1 fs from a bracket of
-1.0 to +0.5 ns. Clock-to-Q is then measured on the capturing side at 33 distances from 1e-14 to 1e-10 s, eight to a
decade, and on the other side at 11. The fit t_cq = t_0 - tau ln(d) takes the longest run of neighbouring points that
stays within 0.05 tau of the line and whose clock-to-Q exceeds the nominal by at least one tau, and it is refused
under 10 points. T_w = 2 exp((t_0 - t_cq,nom) / tau), the window on both sides of the balance point that leaves Q
unresolved at the nominal clock-to-Q (data 0.8 ns before the boundary). Points nearer than 1e-14 s are left out,
because the boundary itself moved by about 0.1 ps between solver settings in trial runs.

On the other side of the boundary Q never crossed half supply and moved by at most 0.18% of it, at every distance
down to 1e-15 s. Counting that side at the capturing side's width doubles the measured window.

The run::

    tau: slow    rise     tau  102.21 ps  T_w   53.60 ps  t_cq  524.9 ps  boundary -307.529 ps  fit 7e-14..4e-12 s, 15 points, residual 4.89 ps
    tau: slow    fall     tau   99.95 ps  T_w   88.42 ps  t_cq  500.8 ps  boundary -322.577 ps  fit 2e-14..1e-11 s, 23 points, residual 4.99 ps
    tau: slow    release  tau  102.90 ps  T_w   51.45 ps  t_cq  524.9 ps  boundary -196.050 ps  fit 1e-14..3e-12 s, 21 points, residual 5.03 ps
    tau: typical rise     tau   54.74 ps  T_w   29.77 ps  t_cq  342.0 ps  boundary -198.997 ps  fit 1e-14..2e-12 s, 19 points, residual 2.43 ps
    tau: typical fall     tau   54.60 ps  T_w   46.48 ps  t_cq  324.0 ps  boundary -208.489 ps  fit 1e-14..4e-12 s, 22 points, residual 2.62 ps
    tau: typical release  tau   54.05 ps  T_w   31.32 ps  t_cq  342.3 ps  boundary -126.891 ps  fit 1e-14..2e-12 s, 20 points, residual 2.69 ps
    simulations: 408 run, 0 taken from the cache
    total 8.51 ns slow: data crossings 2.43e+15 years, block with reset releases 2.36e+15 years, bar 1000 years
    total 8.51 ns typical: data crossings 1.39e+44 years, block with reset releases 1.38e+44 years, bar 1000 years
    total 7.5 ns slow: data crossings 1.47e+11 years, block with reset releases 1.43e+11 years, bar 1000 years
    total 7.5 ns typical: data crossings 2.06e+36 years, block with reset releases 2.05e+36 years, bar 1000 years
    MTBF PASS

Each kind of edge gets the larger tau and the larger window of its edges (data: tau 102.21 ps and T_w 69.53 ps at the
slow corner, referred to the slower clock-to-Q of 524.9 ps). The resolution time is the receiving period less that
clock-to-Q, the Liberty setup of the D pin (508.9 ps slow, the worst entry with both transitions up to 0.516 ns),
the skew between the two flops (late arrival of the first less early arrival of the second, from the grade's
``clock_latency.tsv`` at the slow corner), 0.05 ns for the wire and the setup uncertainty of ``constraints/func.sdc``.

Slow corner, per crossing (lane 0 shown, the other lanes within 0.04 ns of t_r):

======================  ==========  =========  ====================  =========  ====================
crossing                into        t_r 8.51   MTBF 8.51, years      t_r 7.5    MTBF 7.5, years
======================  ==========  =========  ====================  =========  ====================
lane0 write pointer     clk_core    6.969 ns   1.61e16               5.989 ns   9.78e11
lane0 read pointer      clk_lane0   8.547 ns   8.16e22               8.547 ns   7.20e22
lane0 slip request      clk_core    6.972 ns   1.63e16               5.992 ns   9.86e11
lane0 slip acknowledge  clk_lane0   8.549 ns   9.61e22               8.549 ns   9.61e22
lane0 reset release     clk_lane0   8.550 ns   5.95e23               8.550 ns   5.95e23
APB request             clk_core    6.981 ns   3.55e16               6.001 ns   2.15e12
APB acknowledge         clk_apb     18.272 ns  7.89e64               18.272 ns  7.89e64
APB reset release       clk_apb     18.262 ns  1.16e65               18.262 ns  1.16e65
core reset into APB     clk_apb     18.265 ns  1.20e65               18.265 ns  1.20e65
core reset release      clk_core    6.939 ns   8.06e16               5.959 ns   5.21e12
block                                          2.36e15                          1.43e11
======================  ==========  =========  ====================  =========  ====================

The run took 5 min 15 s with one ngspice at a time, and 408 simulations. A second run takes every result from the
cache.

We repeated the slow corner outside the check with a 2 ps time step, and with both ramps doubled (clock 0.3 ns, data
0.5 ns). The data tau moved by 1% and no single edge's tau by more than 3.3%, and the block figure fell by less
than a factor of three:

=====================  ==========  ==========  =============  ======================  ======================
slow corner            tau, data   T_w, data   t_cq nominal   block MTBF at 8.51 ns   block MTBF at 7.5 ns
=====================  ==========  ==========  =============  ======================  ======================
as checked (5 ps)      102.21 ps   69.53 ps    524.9 ps       2.36e15 years           1.43e11 years
2 ps time step         102.69 ps   63.92 ps    524.8 ps       1.90e15 years           1.20e11 years
ramps doubled          103.23 ps   59.20 ps    563.3 ps       9.93e14 years           6.61e10 years
=====================  ==========  ==========  =============  ======================  ======================

With the 2 ps step the edges gave tau 102.56, 102.69 and 102.32 ps and T_w 52.22, 80.88 and 52.58 ps (rise, fall,
release), against 102.21, 99.95 and 102.90 ps and 53.60, 88.42 and 51.45 ps, and the boundaries moved by at most
0.35 ps.

Wrong cases
-----------

``make mtbf-bad`` passed, each case refused with its own message:

- a crossing list without ``lane2_slip_acknowledge``: ``FAIL unlisted: first stage u_lane2.u_slip_ack_sync.stage1 of
  the netlist is in no crossing``,
- a bracket of +0.2 to +0.5 ns, which the data edge never takes across the boundary: ``REFUSED slow rise: no capture
  at 0.200 ns, so the bracket holds no capture boundary``,
- a sweep from 32 to 200 ps off the boundary: ``REFUSED slow rise: 0 points in the largest log-linear metastable
  region, at least 10 needed``,
- clk_core at 2 ns: ``FAIL bar: block MTBF 1.23e-13 years at grade 8.51 ns (clk_core 2.000 ns), slow corner, under the
  bar of 1000 years``, and the same at 7.5 ns.

``tests/test_mtbf.py`` checks the fit on a synthetic flop of known tau and window, the formula, and the refusals.

Not checked
-----------

- The kit's cell netlist has no layout parasitics, and the runs use the corner models without mismatch, so the
  silicon tau may be larger. At 7.5 ns the slow-corner bar holds up to a tau of about 150 ps, estimated from the
  worst t_r and not simulated.
- The ramps are not the routed slews, and the load is a lumped 50 fF with no wire resistance.
- The rates are bounds. The read pointer is given one change per core period, although reads cannot outrun writes,
  and every reset release is given one per four APB periods.
- The wire from first to second stage is an allowance of 0.05 ns, not extracted. The skew takes no common-path credit.
- The fast corner was not run, and the sensitivity runs above were run once by hand and are not part of the check.
