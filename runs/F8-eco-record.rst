F8: record of the release 1.2 sign-off
======================================

``signoff run signoff/pteropod_eco.toml --record`` ran on the ECO database that M5 built, in its own folder
(``build/signoff/pteropod_eco.record``), after M5's whole run. M5's sign-off of the ECO had failed only because
``runs/signoff.csv`` held no row for ``pteropod_eco``. Lines from the run's output::

    PASS  frozen       7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        10 of 10 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pteropod_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The 15 rows under ``pteropod_eco`` in ``runs/signoff.csv`` come from this run and are committed unchanged. Among
them are setup slack 0.872406 ns, hold slack 0.047935 ns, power 51.7932 mW, 54,207 synthesized cells and 46
exceptions. Every other figure and note equals M5's ECO sign-off, mutant survivors included.
