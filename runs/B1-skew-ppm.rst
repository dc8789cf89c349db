B1: lane clocks at +/-200 ppm with a swept skew
===============================================

The ``lane_errors`` run ends with the clean case ``skew_ppm`` after ``rst_n``. Lane 0 runs at +200 ppm, lane 1 at
-200 ppm and lane 2 at the nominal 100 MHz. Each line starts on each lane within 8 samples of the others, and lane 1 is
taken to -8 and to +8 samples against lane 0 in turn. Before commit b5a7e18 the run printed only the case lines. It
now prints the figures below and fails if any of them is off.

The run was the sign-off's bench check on commit b5a7e18::

    signoff run signoff/pteropod.toml --only bench,coverage --out /var/cache/pteropod/tbw/bench

It ran the bench with ``+test=lane_errors +case=skew_ppm +seed=8 +period_ns=8.51``, and all 19 bench items passed.
Lines from the run's log::

    BENCH SKEW lane 0: 200.0 ppm over 10142 edges, starts 0 to 0 samples from lane 0, largest delay 8 samples
    BENCH SKEW lane 1: -200.0 ppm over 10138 edges, starts -8 to 8 samples from lane 0, largest delay 8 samples
    BENCH SKEW lane 2: 0.0 ppm over 10140 edges, starts -4 to 7 samples from lane 0, largest delay 8 samples
    BENCH SKEW 12 lines, largest spread between lanes 8 samples, range 8
    BENCH SKEW pixels: 6144 of 6144 compared with the model, 6144 matched in column and score
    BENCH SKEW alignment: 12 of 12 aligned lines matched in every pixel
    BENCH SKEW LINE_COUNT 12, ERROR at the end of the case 0000, slip 000
    BENCH PASS

====  ======================  =========================  ===================
lane  clock, from its edges   line start against lane 0  largest start delay
====  ======================  =========================  ===================
0     +200.0 ppm              0                          8 samples
1     -200.0 ppm              -8 to +8 samples           8 samples
2     0.0 ppm                 -4 to +7 samples           8 samples
====  ======================  =========================  ===================

======================================  ==========================
result                                  B1
======================================  ==========================
pixels compared with the model          6,144 of 6,144
pixels matched in column and score      6,144
aligned lines matched in every pixel    12 of 12
LINE_COUNT                              12
ERROR at the end of the case            0x0000, no slip on any lane
======================================  ==========================

The run fails if a lane's clock is more than 1 ppm from its setting, if the sweep on lane 1 misses -8 or +8 samples, if
a line reaches a lane more than one sample from the offset drawn for it, if any pixel or line misses the model, if
``LINE_COUNT`` is not 12, or if a slip bit is set. Each of these checks but ``LINE_COUNT`` was seen to fail once on a
bad input that was not kept: the case with one score changed (6,143 matched, 11 of 12 lines), and bench copies with
lane 2's clock 100 ppm slow, with the fixed skews 0, 2 and 4, with lane 2 starting two samples late, and with lane 2
at 6 ns for 300 ns of blanking (slip 100).

Notes
-----

- The clock figures are measured from the bench's own lane edges, so they confirm the stimulus and nothing inside the
  block.
- A line starts on the first lane edge after its trigger, so the measured start offsets match the drawn ones only to
  within one sample, and the table gives the drawn offsets.
- Alignment is judged through the scores. A lane one sample out of step changes the sum of the three channels, and
  every score matched. The deskew's own state was not observed.
- At 400 ppm between lanes 0 and 1 a 673-word file line drifts by 0.27 samples, so this run never shifts a lane by a
  whole sample within a line.
