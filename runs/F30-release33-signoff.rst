F30 to F32: sign-off of release 3.3 (L24m)
==========================================

Both sign-offs ran on the layout of L24m at commit 88ba6f3 with ``--record``, one after the other, F30 with
``-j 12`` and F31 with ``-j 14``. The lines below are the runs' own verdict lines, with sign-off's notes left
out except the mutant survivors. Neither ran with ``--release``.

F30, ``signoff run signoff/pteropod_compact.toml --record`` (8.51 ns)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 15 s
    PASS  placement    3 of 3 items passed, 35 s
    PASS  structure    7 of 7 items passed, 40 s
    PASS  antenna      1 of 1 items passed, 56 s
    PASS  grid         7 of 7 items passed, 59 s
    PASS  bench        19 of 19 items passed, 94 s
    PASS  equiv        6 of 6 items passed, 115 s
    PASS  crossings    13 of 13 items passed, 153 s
    PASS  macros       15 of 15 items passed, 207 s
    PASS  parasitics   3 of 3 items passed, 212 s
    PASS  electrical   19 of 19 items passed, 212 s
    PASS  corners      12 of 12 items passed, 214 s
    PASS  slack        42 of 42 items passed, 231 s
    PASS  coverage     3 of 3 items passed, 236 s
    PASS  exceptions   3 of 3 items passed, 443 s
    PASS  clocks       34 of 34 items passed, 443 s
    PASS  constrained  19 of 19 items passed, 443 s
    PASS  sdc          26 of 26 items passed, 444 s
    PASS  power        7 of 7 items passed, 580 s
    PASS  routing      6 of 6 items passed, 729 s
    PASS  lvs          12 of 12 items passed, 797 s
    PASS  ir           2 of 2 items passed, 1049 s
    PASS  rtl          7 of 7 items passed, 1063 s
    PASS  gatesim      24 of 24 items passed, 1863 s
    PASS  drc          3 of 3 items passed, 1996 s
    PASS  mutants      2 of 2 items passed, 2110 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_pixel_cycles_milli=1000 bench_blob_cycles=8 synth_cells=61996 die_area_um2=3.0744e+06 core_area_um2=2
    SIGNOFF PASS pteropod_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
        note: survivor 2 (all): rtl/register_file.sv:389: u_regs.record_count[27] stuck at 0 (Yosys's $aldff, pin Q,
        note: survivor 23 (all): rtl/delay_line.sv:148: 'pending_held && pending_next' stuck at 1 in 'pending_held &
        note: survivor 24 (all): rtl/delay_line.sv:231: '!line_done' stuck at 1, in the logic of u_delay2.pending_ne
        note: survivor 26 (all): rtl/delay_line.sv:183: u_delay1.pending_held is never reset
        note: survivor 90 (control): rtl/labeler.sv:1228: u_labeler.gap_active stuck at 0
        note: survivor 96 (control): rtl/channel_lockstep.sv:97: '!sample_first' inverted in 'to_current && !sample_
        note: survivor 97 (control): rtl/labeler.sv:1292: 'emit_state == EMIT_IDLE' stuck at 1, in the logic of u_la
        note: survivor 100 (control): rtl/sram_1p_64x64.sv:16: '~write' stuck at 1 in 'en & ~write', in the logic of
        note: survivor 103 (control): rtl/labeler.sv:1241: '!head_entry[INBOX_W-1]' stuck at 1 in 'take && !head_ent

F31, ``signoff run signoff/pteropod_compact_133.toml --record`` (7.5 ns)::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 17 s
    PASS  placement    3 of 3 items passed, 25 s
    PASS  structure    7 of 7 items passed, 45 s
    PASS  grid         7 of 7 items passed, 51 s
    PASS  antenna      1 of 1 items passed, 62 s
    PASS  bench        19 of 19 items passed, 83 s
    PASS  macros       15 of 15 items passed, 126 s
    PASS  equiv        6 of 6 items passed, 127 s
    PASS  crossings    13 of 13 items passed, 133 s
    PASS  parasitics   3 of 3 items passed, 182 s
    PASS  electrical   19 of 19 items passed, 185 s
    PASS  corners      12 of 12 items passed, 185 s
    PASS  slack        42 of 42 items passed, 201 s
    PASS  coverage     3 of 3 items passed, 235 s
    PASS  exceptions   3 of 3 items passed, 400 s
    PASS  constrained  19 of 19 items passed, 400 s
    PASS  clocks       34 of 34 items passed, 400 s
    PASS  sdc          26 of 26 items passed, 401 s
    PASS  power        7 of 7 items passed, 454 s
    PASS  routing      6 of 6 items passed, 494 s
    PASS  lvs          12 of 12 items passed, 1031 s
    PASS  rtl          7 of 7 items passed, 1118 s
    PASS  ir           2 of 2 items passed, 1443 s
    PASS  gatesim      24 of 24 items passed, 1649 s
    PASS  mutants      2 of 2 items passed, 1810 s
    PASS  drc          3 of 3 items passed, 1871 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_pixel_cycles_milli=1000 bench_blob_cycles=8 synth_cells=61996 die_area_um2=3.0744e+06 core_area_um2=2
    SIGNOFF PASS pteropod_compact_133: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
        note: survivor 2 (all): rtl/register_file.sv:389: u_regs.record_count[27] stuck at 0 (Yosys's $aldff, pin Q,
        note: survivor 23 (all): rtl/delay_line.sv:148: 'pending_held && pending_next' stuck at 1 in 'pending_held &
        note: survivor 24 (all): rtl/delay_line.sv:231: '!line_done' stuck at 1, in the logic of u_delay2.pending_ne
        note: survivor 26 (all): rtl/delay_line.sv:183: u_delay1.pending_held is never reset
        note: survivor 90 (control): rtl/labeler.sv:1228: u_labeler.gap_active stuck at 0
        note: survivor 96 (control): rtl/channel_lockstep.sv:97: '!sample_first' inverted in 'to_current && !sample_
        note: survivor 97 (control): rtl/labeler.sv:1292: 'emit_state == EMIT_IDLE' stuck at 1, in the logic of u_la
        note: survivor 100 (control): rtl/sram_1p_64x64.sv:16: '~write' stuck at 1 in 'en & ~write', in the logic of
        note: survivor 103 (control): rtl/labeler.sv:1241: '!head_entry[INBOX_W-1]' stuck at 1 in 'take && !head_ent

F32, ``signoff run signoff/pteropod_compact.toml --release`` (8.51 ns, ``-j 15``), which compares the figures with F30's
record and leaves out the kit's extra DRC rules in a release run::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 15 s
    PASS  placement    3 of 3 items passed, 18 s
    PASS  grid         7 of 7 items passed, 42 s
    PASS  structure    7 of 7 items passed, 44 s
    PASS  antenna      1 of 1 items passed, 57 s
    PASS  bench        19 of 19 items passed, 88 s
    PASS  equiv        6 of 6 items passed, 137 s
    PASS  macros       15 of 15 items passed, 138 s
    PASS  crossings    13 of 13 items passed, 139 s
    PASS  parasitics   3 of 3 items passed, 176 s
    PASS  electrical   19 of 19 items passed, 177 s
    PASS  corners      12 of 12 items passed, 182 s
    PASS  slack        42 of 42 items passed, 186 s
    PASS  coverage     3 of 3 items passed, 263 s
    PASS  exceptions   3 of 3 items passed, 408 s
    PASS  clocks       34 of 34 items passed, 408 s
    PASS  constrained  19 of 19 items passed, 408 s
    PASS  sdc          26 of 26 items passed, 408 s
    PASS  routing      6 of 6 items passed, 494 s
    PASS  power        7 of 7 items passed, 607 s
    PASS  lvs          12 of 12 items passed, 660 s
    PASS  drc          3 of 3 items passed, 726 s
    PASS  ir           2 of 2 items passed, 840 s
    PASS  rtl          7 of 7 items passed, 1079 s
    PASS  mutants      2 of 2 items passed, 1360 s
    PASS  gatesim      24 of 24 items passed, 1372 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_pixel_cycles_milli=1000 bench_blob_cycles=8 synth_cells=61996 die_area_um2=3.0744e+06 core_area_um2=2
    SIGNOFF PASS pteropod_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
