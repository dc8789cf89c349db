F28 and F29: sign-off of release 3.2 (L23)
==========================================

Both sign-offs ran on the layout of L23 at commit 44c7aa4 with ``--record -j 10``, one after the other. Each
took about 32 minutes. The lines below are the runs' own verdict lines, with sign-off's notes left out.

F28, ``signoff run signoff/pteropod_compact.toml --record`` (8.51 ns)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 14 s
    PASS  placement    3 of 3 items passed, 34 s
    PASS  structure    7 of 7 items passed, 48 s
    PASS  grid         7 of 7 items passed, 60 s
    PASS  antenna      1 of 1 items passed, 60 s
    PASS  crossings    13 of 13 items passed, 135 s
    PASS  bench        19 of 19 items passed, 159 s
    PASS  equiv        6 of 6 items passed, 162 s
    PASS  parasitics   3 of 3 items passed, 177 s
    PASS  electrical   19 of 19 items passed, 181 s
    PASS  corners      12 of 12 items passed, 182 s
    PASS  slack        42 of 42 items passed, 190 s
    PASS  macros       15 of 15 items passed, 227 s
    PASS  coverage     3 of 3 items passed, 264 s
    PASS  clocks       34 of 34 items passed, 392 s
    PASS  constrained  19 of 19 items passed, 393 s
    PASS  sdc          26 of 26 items passed, 393 s
    PASS  exceptions   3 of 3 items passed, 393 s
    PASS  routing      6 of 6 items passed, 515 s
    PASS  power        7 of 7 items passed, 974 s
    PASS  lvs          12 of 12 items passed, 1272 s
    PASS  rtl          7 of 7 items passed, 1317 s
    PASS  gatesim      24 of 24 items passed, 1459 s
    PASS  ir           2 of 2 items passed, 1493 s
    PASS  mutants      2 of 2 items passed, 1839 s
    PASS  drc          3 of 3 items passed, 1929 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_pixel_cycles_milli=1000 bench_blob_cycles=8 synth_cells=59224 die_area_um2=3.0744e+06 core_area_um2
    SIGNOFF PASS pteropod_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

F29, ``signoff run signoff/pteropod_compact_133.toml --record`` (7.5 ns)::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 15 s
    PASS  placement    3 of 3 items passed, 39 s
    PASS  structure    7 of 7 items passed, 48 s
    PASS  antenna      1 of 1 items passed, 62 s
    PASS  grid         7 of 7 items passed, 64 s
    PASS  bench        19 of 19 items passed, 73 s
    PASS  crossings    13 of 13 items passed, 158 s
    PASS  equiv        6 of 6 items passed, 160 s
    PASS  parasitics   3 of 3 items passed, 208 s
    PASS  electrical   19 of 19 items passed, 209 s
    PASS  corners      12 of 12 items passed, 211 s
    PASS  slack        42 of 42 items passed, 213 s
    PASS  macros       15 of 15 items passed, 240 s
    PASS  coverage     3 of 3 items passed, 420 s
    PASS  clocks       34 of 34 items passed, 441 s
    PASS  constrained  19 of 19 items passed, 441 s
    PASS  sdc          26 of 26 items passed, 441 s
    PASS  exceptions   3 of 3 items passed, 441 s
    PASS  power        7 of 7 items passed, 642 s
    PASS  lvs          12 of 12 items passed, 794 s
    PASS  routing      6 of 6 items passed, 840 s
    PASS  ir           2 of 2 items passed, 1476 s
    PASS  gatesim      24 of 24 items passed, 1539 s
    PASS  rtl          7 of 7 items passed, 1583 s
    PASS  mutants      2 of 2 items passed, 1888 s
    PASS  drc          3 of 3 items passed, 2079 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_pixel_cycles_milli=1000 bench_blob_cycles=8 synth_cells=59224 die_area_um2=3.0744e+06 core_area_um2
    SIGNOFF PASS pteropod_compact_133: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Mutant survivors, the same at both grades::

    survivor 2 (all): rtl/register_file.sv:389: u_regs.record_count[27] stuck at 0 (Yosys's $aldff, pin Q, bit 27 of 3
    survivor 12 (all): rtl/clock_gate.sv:9: u_labeler.g_xlat[4].u_gate.enable inverted at pin GATE of u_labeler.g_xlat
    survivor 90 (control): rtl/labeler.sv:1061: u_labeler.gap_active stuck at 0
    survivor 95 (control): rtl/labeler.sv:1130: 'emit_state == EMIT_IDLE' stuck at 1, in the logic of u_labeler.flush_
    survivor 96 (control): rtl/sram_1p_64x64.sv:16: '~write' stuck at 1 in 'en & ~write', in the logic of u_resampler1
    survivor 99 (control): rtl/labeler.sv:1073: '!head_entry[INBOX_W-1]' stuck at 1 in 'take && !head_entry[INBOX_W-1]

Worst figures of F29's slack check: setup +0.115 ns from BLOB0's port B data to ``pb0_q[1]``, recovery +0.845 ns,
hold +0.089 ns in func mode (``s0_column[7]`` into LBL's port B address) and +0.084 ns in shift mode (``lane1_data[10]``).
The figures of both runs are in ``runs/signoff.csv``. The bench's runs took 59 s in all against sign-off's 40 s
note, and 404 of 34,134 compare points of the RTL comparison rest on random cycles.
