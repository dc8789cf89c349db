M10: make signoff with the ECO on a clean clone, stopped at the 7.5 ns sign-off
================================================================================

``make signoff RELEASE=1`` ran on a clean clone of commit ac5716e, with ``build/`` and ``HOME`` empty and the
specification's lock beside it. It rebuilt release 2.0's routed database with the same DEF (SHA-256
``ab0e8dc7c0be``) and the ECO with the same DEF as E3 (``3c459adead9a``), and the ECO's release sign-off at 8.51 ns
passed with its record compared::

    synthesis                    PASS      8 s
    layout                       PASS    219 s
    handoff                      PASS    360 s
    eco-build                    PASS    487 s
    eco-signoff                  PASS   1065 s
    eco-signoff-133              FAIL      2 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS pteropod_eco: 31 passed; not applicable: rebuilt, levels, faults

The 7.5 ns sign-off stopped at once::

    ERROR design       0 of 1 items passed, 0 s
            error run: design: there is no file build/eco/src/design_133.json

``make eco-source`` writes the patched copy's ``design_133.json``, but ``make eco`` only wrote its ``design.json``.
On main the copy had been made by ``make eco-source`` before F18, so the gap showed only from an empty build. The
checks that followed passed (the comparison with release 2.0, the masks and their wrong case, the spare report, the
floorplan check, the scan shift simulation, the four-state check, the release 2.1 benches, the slip crossing's unit
bench, the stop sweep and the 8.51 ns clock check) until the run was stopped, since the 7.5 ns timing through the
spares and the MTBF need that sign-off's results.

Fix: ``make eco`` now depends on ``eco-source`` (commit 711dfcd), and M11 repeated the whole run.
