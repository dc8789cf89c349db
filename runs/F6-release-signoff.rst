F6: release sign-off of release 1.0
===================================

``signoff run signoff/pteropod.toml --release`` ran on the database that M2 built from the release commit a327f38,
in its own folder (``build/signoff/pteropod.release``), after M2's whole run had written ``runs/signoff.csv``. The
release bars allow nothing open, and the record check compares the run's figures with that file::

    PASS  goals        4 of 4 items passed, 0 s
    PASS  drc          3 of 3 items passed, 915 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS pteropod: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The report holds ``"release": true`` and an empty list of checks not run. The run took 922 s. The release bar leaves
the extra DRC rules out at this size, so they ran in M2's whole sign-off on the same GDS, where they gave no marker.
The lock is not applicable in the clone, because it compares with the specification's folder beside the checkout.
In the development checkout ``signoff lock`` passes.

=====================================  ======================
figure                                 F6
=====================================  ======================
setup / hold slack                     +0.908 / +0.033 ns
die area                               3,933,339 um2
power, typical corner                  69.75 mW
synthesized cells                      53,953
figures compared with the record       17 of 17
=====================================  ======================
