M7: make signoff of release 1.3
===============================

``make signoff`` ran on a fresh clone of commit a08fdb2 beside the specification's lock, with an empty ``build/`` and
an empty ``HOME``, and passed every step in 3,580 s (60 minutes). Step lines from
``build/make_signoff/summary.txt``::

    synthesis            PASS     11 s
    layout               PASS    235 s
    handoff              PASS     39 s
    signoff              PASS   3119 s
    scan-sim             PASS     11 s
    scan-sim-routed      PASS     11 s
    xcheck               PASS      6 s
    slip-unit            PASS      0 s
    check-clocks         PASS     35 s
    check-gray           PASS     28 s
    check-floorplan      PASS      4 s
    check-handoff        PASS     20 s
    equivalence-previous PASS      8 s
    gate-cover           PASS     25 s
    report-gates         PASS     30 s
    SIGNOFF PASS pteropod: 30 passed; not applicable: frozen, rebuilt, levels, faults
    eco                  no patch in eco/
    make signoff: PASS

The routed DEF has the SHA-256 ``ff17cd3b3be8...`` of the development build that F10 signed off, and sign-off
compared its figures with F10's record, 17 of 17. The lock check passed, and the equivalence with release 1.2's RTL
ended ``EQUIVALENT (exit 0)``. The own checks gave the figures of P5: clk_core 1.816 / 0.379 ns, lane port registers
0.780 / 0.102 ns at worst, Gray buses 0.464 / 0.114 ns at worst, and the hand-off check 0 unannotated drivers with
770 open spare outputs. The slip crossing's unit bench ran to ``BENCH PASS`` within the step's first
second, as its files show.

Release 1.2 against release 1.3
-------------------------------

==========================================  ======================  ======================
figure                                      release 1.2 (M6, E2)    release 1.3 (M7, F10)
==========================================  ======================  ======================
RTL                                         1410088's patch         the same, in ``rtl/``
cells in the database / standard cell area  54,307 / 1,117,055 um2  65,737 / 1,137,041 um2
spare cells                                 none                    878 (132 flops)
utilization, routed                         54.00%                  54.52%
setup, func slow / shift slow               +0.872 / +2.206 ns      +0.905 / +1.948 ns
hold, func fast / shift fast                +0.048 / +0.048 ns      +0.025 / +0.025 ns
power on the workload, typical corner       51.79 mW                53.49 mW
static IR drop, VDD / VSS                   0.128 / 0.089%          0.128 / 0.100%
clk_core insertion / skew, every sink       1.707 / 0.377 ns        1.816 / 0.379 ns
lane port registers, insertion / skew       0.621 / 0.075 ns        0.780 / 0.102 ns
lane sinks, each lane                       140                     145
worst Gray bus, launch to sync / skew       0.995 / 0.606 ns        0.464 / 0.114 ns
router DRC, antennas, KLayout DRC, LVS      clean                   clean
line / branch coverage                      98.92 / 96.66%          98.92 / 96.95%
mutants caught, all / control               27 of 30, 15 of 20      27 of 30, 15 of 20
==========================================  ======================  ======================

Release 1.2's cell count is of the ECO database, in which the placement and trees were release 1.1's. Release 1.3
is a new layout of the same RTL with the spares, so its lane 2 tree and its hold slack differ as P5 explains, and its
Gray buses come out shorter, because the handshake's registers were placed with the rest instead of beside an
existing tree.

A make target run by mistake during M7 (``make -n signoff`` in the development checkout, which runs its recursive
make) started a second sign-off there for about two minutes, until it was stopped. It read and wrote only the
development build, not M7's clone.
