D1: the kit's extra DRC rules
=============================

Sign-off's release bar leaves the kit's extra DRC rules out above 10,000 cells, and every earlier run had
``extra_rules = false``. The chip takes the block's GDS as IHP GDS with no waiver, so the whole deck now runs
(``[decks] extra_rules = true`` in ``signoff/pteropod.toml``).

The first run was ``signoff run signoff/pteropod.toml --only drc`` on the R3 GDS, in a folder of its own::

    PASS  drc          3 of 3 items passed, 2614 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_64x64_c2_bm_bist, RM_IHPSG13_2P_512x16_c2_bm_bist,
            RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
            note: density was not checked

The main and the extra rules gave no marker, so nothing needed a fix in the flow. The extra rules run on one core,
and the check took 44 minutes, while the whole sign-off F5, with the main rules only, ended after 15. M1 repeated it inside the whole
sign-off on the rebuilt layout, with the same result in 2,780 s.

Not checked: the inside of the three SRAM macros, which are the kit's black boxes, and the density rules, which are
a separate option (``density``) of the deck.
