H3: hand-off SDCs that stand alone
==================================

Release 2.0's hand-off SDCs sourced the sign-off command's helper file, whose ``at_mean_arrival`` picks a reference
pin for each clock, so a chip tool without that file could not read them. ``make handoff`` now asks the helper for
each clock's pin in a session with the hand-off netlist and both corners' SPEFs, and ``scripts/handoff_sdc.py``
writes the pins into a ``PORT REFERENCES`` table of the hand-off SDC in place of the ``source`` line. It refuses an
SDC that sources anything else or still calls the helper. The pins are the same in the three SDCs:

==========  ==============================================================
clock       reference pin
==========  ==============================================================
clk_apb     ``u_apb.apb_prdata[16]$_DFFE_PP0P_/CLK``
clk_core    ``u_labeler.u_table.g_group[54].codes[3][1]$_DFFE_PP1P_/CLK``
clk_lane0   ``u_lane0.buffer[6][7]$_DFFE_PP0P_/CLK``
clk_lane1   ``u_lane1.buffer[0][6]$_DFFE_PP0P_/CLK``
clk_lane2   ``u_lane2.buffer[7][1]$_DFFE_PP0P_/CLK``
==========  ==============================================================

``make check-handoff`` reads each hand-off SDC in a session that loads only the hand-off views and the kit's cells,
and fails on a ``source``, an unmatched object or a read error. It also times every port in both scenes with the
stand-alone SDC and with the helper's, and the slacks must agree to 0.1 ps. On release 2.0's views (8.51 and
7.5 ns) and on release 2.1's (``make eco-check-handoff``), each grade gave::

    ok   sdc:func:read: pteropod_func.sdc reads on the hand-off views alone, every object found
    ok   sdc:func:timing: pteropod_func.sdc gives the original's port slacks: 494 port and scene rows, 458 with a path, largest difference 0.0 ps
    ok   sdc:shift:read: pteropod_shift.sdc reads on the hand-off views alone, every object found
    ok   sdc:shift:timing: pteropod_shift.sdc gives the original's port slacks: 494 port and scene rows, 482 with a path, largest difference 0.0 ps

The timing models came out byte for byte as before. The wrong case ``tests/cases/handoff_bad_sdc`` holds release
2.0's helper-sourcing SDC and a shift SDC with a misspelt bus, and fails with ``sdc:func:source``,
``sdc:func:read`` (``invalid command name "at_mean_arrival"``) and ``sdc:shift:unmatched``.

Not the same everywhere: with one corner loaded, as sign-off times each corner, the helper picks a pin near that
corner's mean for four of the five clocks, and port slacks then differ from the stand-alone SDC's by up to 0.8 ps at
the slow corner and 1.5 ps at the fast one (8.51 ns, ``func``). The hand-off SDC keeps ``set_propagated_clock``
behind the flow's ``clock_tree_built`` test, so the chip's tool must propagate clocks itself. The check adds four
router sessions a grade, 1.5 to 3 minutes each, mostly reading SPEF.
