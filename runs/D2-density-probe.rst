D2: the kit's density rules, once
=================================

Sign-off leaves the kit's density rules out unless ``[decks] density`` is set, and the block's configuration does
not set it. To know where the block stands, the deck ran once with ``density = true`` and the extra rules, from a
temporary copy of the configuration (``--only drc``) on the R4 GDS. The copy was not kept. The run took 2,636 s
and failed on 11 rules, all of them density rules::

    FAIL  drc          3 of 14 items passed, 2636 s
            fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.'
            fail rule/M1.j: 1 of '5.16. M1.j: Min. global Metal1 density [%]: 35.00.'
            fail rule/M2Fil.h: 21 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any
            800.0 x 800.0 µm2 chip area [%]: 25.00'
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'

The deck's density table for the whole block::

    Activ      Density % = 32.87%  [Min = 35.00%,  Max = 55.00%]
    GatPoly    Density % = 22.63%  [Min = 15.00%]
    Metal1     Density % = 27.22%  [Min = 35.00%,  Max = 60.00%]
    Metal2     Density % = 22.53%  [Min = 35.00%,  Max = 60.00%]
    Metal3     Density % = 26.96%  [Min = 35.00%,  Max = 60.00%]
    Metal4     Density % = 29.56%  [Min = 35.00%,  Max = 60.00%]
    Metal5     Density % = 34.94%  [Min = 35.00%,  Max = 60.00%]
    TopMetal1  Density % = 35.47%  [Min = 25.00%,  Max = 70.00%]
    TopMetal2  Density % =  0.00%  [Min = 25.00%,  Max = 70.00%]

==================  ======================================  =========================================
rule                markers                                 cause
==================  ======================================  =========================================
AFil.g              1 (global)                              no Activ fill in the block
M1.j to M5.j        1 each (global)                         the platform's fill rules leave Metal1 to
                                                            Metal5 below 35%
M1Fil.h to M4Fil.h  1, 21, 10 and 5 of the 800 um windows   the same, locally
TM2.c               1 (global)                              TopMetal2 is the chip's, for its straps
==================  ======================================  =========================================

The main and extra rules passed again in the same run, fill included. Global density is a figure of the whole die,
and TopMetal2 is left to the chip on purpose, so the block cannot pass TM2.c alone. The metal and Activ minimums
need denser fill than the platform's rules give (2 x 5 um shapes at 1.2 um spacing, 1.0 um from other metal), or a
fill pass of the chip that also covers the block. Neither was done here. The density rules stay outside the block's
sign-off, and the integration notes ask the chip's fill pass to cover the block.
