F9: release sign-off of release 1.2
===================================

``signoff run signoff/pteropod_eco.toml --release`` ran on the ECO database that M6 built from the release commit
1410088, in its own folder (``build/signoff/pteropod_eco.release``), after M6's whole run. The record check
compared the run's figures with the ``pteropod_eco`` rows that F8 wrote. Lines from the run's output::

    PASS  frozen       7 of 7 items passed, 235 s
    PASS  mutants      2 of 2 items passed, 553 s
    PASS  drc          3 of 3 items passed, 722 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  rtl          7 of 7 items passed, 780 s
    PASS  lvs          12 of 12 items passed, 806 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS pteropod_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

The report holds ``"release": true`` and an empty list of checks not run. The release bar leaves the kit's extra
DRC rules out at this size, and M6's whole sign-off of the ECO ran them on the same GDS without a marker. The lock
is not applicable in the clone, which has no specification folder beside it. In the development checkout
``signoff lock`` passes.
