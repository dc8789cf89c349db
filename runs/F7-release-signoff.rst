F7: release sign-off of release 1.1
===================================

``signoff run signoff/pteropod.toml --release`` ran on the database that M4 built from the release commit 48e22be,
in its own folder (``build/signoff/pteropod.release``), after M4's whole run. The release bars allow nothing open,
and the record check compares the run's figures with ``runs/signoff.csv``, which 48e22be renewed from C4's
database. Lines from the run's output::

    PASS  power        7 of 7 items passed, 480 s
    PASS  mutants      2 of 2 items passed, 622 s
    PASS  drc          3 of 3 items passed, 694 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  rtl          7 of 7 items passed, 747 s
            note: not a full proof: 403 of 31368 compare points rest on 20000 random cycles (u_normalizer0.mean_scaled[28], u_resampler0.acc[10], u_resampler0.acc[11] and 400 more)
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS pteropod: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The report holds ``"release": true`` and an empty list of checks not run. The run took 753 s. Its inputs are M4's:
the routed DEF's SHA-256 begins ``38126460dfd2``, the same as the development build's. The release bar leaves the
kit's extra DRC rules out at this size: F7 ran 590 KLayout rules, and M4's whole sign-off ran 862 on the same GDS.
Neither gave a marker. The
lock is not applicable in the clone, because the clone has no specification folder beside it. In the development
checkout ``signoff lock`` passes (11 locked files, none missing or changed, no pending row).

The 403 compare points that rest on random cycles are in the resamplers' multiplier products (60 per channel) and
accumulators (17 per channel), the normalizers' partial products (57 per channel) and one ``mean_scaled`` bit
(``build/signoff/pteropod.release/rtl/points.txt``). The mutant survivors are those of M4: 2, 14, 27, 93, 94, 95,
96 and 99.

=====================================  ======================  ======================
figure                                 F6 (release 1.0)        F7 (release 1.1)
=====================================  ======================  ======================
setup / hold slack                     +0.908 / +0.033 ns      +0.872 / +0.048 ns
die area                               3,933,339 um2           3,933,339 um2
power, typical corner                  69.75 mW                51.72 mW
synthesized cells                      53,953                  54,288
goals passed                           4 of 4                  5 of 5
figures compared with the record       17 of 17                17 of 17
=====================================  ======================  ======================
