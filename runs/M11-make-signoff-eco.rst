M11: release 2.1, make signoff with the ECO and the release bars on a clean clone
=================================================================================

``make signoff RELEASE=1`` ran on a clean clone of commit 711dfcd, with ``build/`` and ``HOME`` empty and the
specification's lock beside it, after M10's fix. Every step passed in 82 minutes. It rebuilt release 2.0's routed
database (DEF SHA-256 ``ab0e8dc7c0be``, as M8 and M9) and the ECO (``3c459adead9a``, as E3 and M10), and signed the
ECO off at both grades with the release bars and the records of F17 and F18 compared (17 of 17 figures each)::

    synthesis                    PASS      9 s
    layout                       PASS    176 s
    handoff                      PASS    329 s
    eco-build                    PASS    468 s
    eco-signoff                  PASS    961 s
    eco-signoff-133              PASS   1006 s
    eco-equivalence-previous     PASS     10 s
    eco-masks                    PASS    202 s
    eco-check-floorplan          PASS      8 s
    eco-scan-sim                 PASS     12 s
    eco-check-handoff-7.5        PASS    492 s
    eco-mtbf                     PASS    344 s
    SIGNOFF PASS pteropod_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS pteropod_eco_133: 31 passed; not applicable: rebuilt, levels, faults
    make signoff: PASS

Every other step of ``build/make_signoff/summary.txt`` passed too: the comparison's and the masks' wrong cases, the
spare report, the four-state check, the release 2.1 benches on the patched copy and on release 2.0's RTL, the slip
crossing's unit bench, the stop sweep, and the clock, Gray bus, hand-off, gate enable and spare timing checks at
both grades. The figures equal E3's, F17's and F18's: setup +0.904 and +0.143 ns, hold +0.059 ns, 53.71 and
57.31 mW, nets rerouted 15, and no cell added, removed, resized or moved. These two sign-offs are release 2.1's
release sign-offs.

Release 2.0's own sign-offs and checks were not run (``BASE_SIGNOFF=0``); its commit signs it off (M8, F15, F16).
Two whole sign-offs took 33 minutes here, on an otherwise idle machine, and F17 took 38 minutes beside other work.
