source [file dirname [info script]]/setup.tcl

# MACROS BY NAME
# Each macro is found by its instance path and master, whatever separator synthesis used.
set plan {
    aln0  {u_delay0 u_ram u_macro}      RM_IHPSG13_2P_512x16_c2_bm_bist
    aln1  {u_delay1 u_ram u_macro}      RM_IHPSG13_2P_512x16_c2_bm_bist
    aln2  {u_delay2 u_ram u_macro}      RM_IHPSG13_2P_512x16_c2_bm_bist
    lbl   {u_labeler u_lbl u_macro}     RM_IHPSG13_2P_512x16_c2_bm_bist
    blob0 {u_labeler u_blob0 u_macro}   RM_IHPSG13_2P_512x32_c2_bm_bist
    blob1 {u_labeler u_blob1 u_macro}   RM_IHPSG13_2P_512x32_c2_bm_bist
    blob2 {u_labeler u_blob2 u_macro}   RM_IHPSG13_2P_512x32_c2_bm_bist
    coef0 {u_resampler0 u_coef u_macro} RM_IHPSG13_1P_64x64_c2_bm_bist
    coef1 {u_resampler1 u_coef u_macro} RM_IHPSG13_1P_64x64_c2_bm_bist
    coef2 {u_resampler2 u_coef u_macro} RM_IHPSG13_1P_64x64_c2_bm_bist
}
set blocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend blocks $inst }
}
foreach {key path master} $plan {
    set pattern "^[join $path {[./]}]\$"
    set found {}
    foreach inst $blocks {
        if {[regexp $pattern [$inst getName]]} { lappend found $inst }
    }
    if {[llength $found] != 1 || [[[lindex $found 0] getMaster] getName] ne $master} {
        error "macros: [join $path /] of $master found [llength $found] times"
    }
    set macro($key) [lindex $found 0]
}
if {[llength $blocks] != [llength [array names macro]]} {
    error "macros: the netlist holds [llength $blocks] blocks, the plan [llength [array names macro]]"
}

# GRID
# Macros sit on whole sites and rows, so the rows are cut cleanly around them.
set site_width 0.48
set row_height 3.78
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

proc snap {value origin step} {
    return [expr {$origin + floor(($value - $origin) / $step + 1e-9) * $step}]
}
proc width_of {inst} {
    return [expr {double([[$inst getMaster] getWidth]) / $::dbu}]
}
proc height_of {inst} {
    return [expr {double([[$inst getMaster] getHeight]) / $::dbu}]
}

# Every SRAM has its pins along one long edge, which is the bottom edge in R0. R0 faces them south and MX north.
set channel 40.0
proc put {inst x y orientation} {
    set x [snap $x $::core_left $::site_width]
    set y [snap $y $::core_bottom $::row_height]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
}

# NORTH ROW
# ALN0 at the west end, BLOB1 at the east end, and BLOB0 one channel west of it. The pin window for clk_core, the
# reset and APB is what remains between ALN0 and BLOB0.
set north_y [expr {$core_top - [height_of $macro(aln0)]}]
set blob1_x [snap [expr {$core_right - [width_of $macro(blob1)]}] $core_left $site_width]
set blob0_x [expr {$blob1_x - $channel - [width_of $macro(blob0)]}]
put $macro(aln0) $core_left $north_y R0
put $macro(blob0) $blob0_x $north_y R0
put $macro(blob1) $blob1_x $north_y R0

# SOUTH ROW
# ALN1 at the west end and BLOB2 at the east end. ALN2 and LBL share the space between them evenly, and the
# scan pins use the gaps.
set blob2_x [snap [expr {$core_right - [width_of $macro(blob2)]}] $core_left $site_width]
set inner [expr {$blob2_x - $core_left - [width_of $macro(aln1)] - [width_of $macro(aln2)] - [width_of $macro(lbl)]}]
set gap [expr {$inner / 3.0}]
if {$gap < $channel} {
    error "macros: south row gaps of [format %.1f $gap] um are below the channel"
}
set aln2_x [expr {$core_left + [width_of $macro(aln1)] + $gap}]
set lbl_x [expr {$aln2_x + [width_of $macro(aln2)] + $gap}]
put $macro(aln1) $core_left $core_bottom MX
put $macro(aln2) $aln2_x $core_bottom MX
put $macro(lbl) $lbl_x $core_bottom MX
put $macro(blob2) $blob2_x $core_bottom MX

# BAND
# The COEF macros stand in the west half of the band, clear of the lane groups at the west edge. Each resampler
# reads its delay line and its COEF macro, so it sits between them: resampler 0 under ALN0 with COEF0 facing
# north onto it, resamplers 1 and 2 above the south row's delay lines in one channel that COEF1 faces from the
# north and COEF2 from the south. The backs of COEF0 and COEF1 face each other across a narrow channel, and
# COEF2's back faces the south row's pins. The shares of the free height follow the logic in each channel.
set lane_column 200.0
set band_bottom [expr {$core_bottom + [height_of $macro(aln1)]}]
set band_top $north_y
set coef_height [height_of $macro(coef0)]
set spare [expr {$band_top - $band_bottom - 3.0 * $coef_height}]
set coef_x [expr {$core_left + $lane_column}]
set coef0_y [expr {$band_top - 0.28 * $spare - $coef_height}]
set coef1_y [expr {$coef0_y - 0.10 * $spare - $coef_height}]
set coef2_y [expr {$band_bottom + 0.14 * $spare}]
put $macro(coef0) $coef_x $coef0_y MX
put $macro(coef1) $coef_x $coef1_y R0
put $macro(coef2) $coef_x $coef2_y MX

# CHANNELS
# Facing macros must leave at least one channel between them.
set names [array names macro]
foreach first $names {
    foreach second $names {
        if {[string compare $first $second] >= 0} continue
        set a [$macro($first) getBBox]
        set b [$macro($second) getBBox]
        set dx [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]
        set dy [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
        if {max($dx, $dy) < $channel * $dbu} {
            error "macros: $first and $second leave [expr {max($dx, $dy) / double($dbu)}] um"
        }
    }
}

# HALOS AND BLOCKAGES
# A 10 um halo keeps cells off every macro edge but leaves the pin registers close. The channels between BLOB0
# and BLOB1 and between the backs of COEF0 and COEF1 have no pins, so they get soft blockages: only buffers
# go there, and their mouths stay open for routes.
set halo 10.0
set halo_dbu [expr {round($halo * $dbu)}]
foreach name $names {
    odb::dbBox_create $macro($name) $halo_dbu $halo_dbu $halo_dbu $halo_dbu
}
cut_rows -halo_width_x $halo -halo_width_y $halo
set a [$macro(blob0) getBBox]
set b [$macro(blob1) getBBox]
create_blockage -soft -region [list [expr {double([$a xMax]) / $dbu}] [expr {double([$a yMin]) / $dbu}] \
    [expr {double([$b xMin]) / $dbu}] [expr {double([$b yMax]) / $dbu}]]
set a [$macro(coef1) getBBox]
set b [$macro(coef0) getBBox]
create_blockage -soft -region [list [expr {double([$a xMin]) / $dbu}] [expr {double([$a yMax]) / $dbu}] \
    [expr {double([$b xMax]) / $dbu}] [expr {double([$b yMin]) / $dbu}]]

# COEF END TURNS
# Every route between the north row and the band's south half passes the east ends of the COEF macros, and
# the vertical tracks beside them were full at a density of 0.45 (register file nets above all). Partial
# blockages around each end, over the COEF0 and COEF1 pair as one, keep the cells there to 15% and leave the
# tracks to the routes that turn round the ends. At 20% the fully balanced clock tree left 2 tracks of overflow
# just above the north-east corner of COEF0.
set turn_west 150.0
set turn_east 150.0
set turn_margin 60.0
set turn_density 15
foreach {low high} [list $macro(coef1) $macro(coef0) $macro(coef2) $macro(coef2)] {
    set end [expr {double([[$high getBBox] xMax]) / $dbu}]
    create_blockage -max_density $turn_density -region [list [expr {$end - $turn_west}] \
        [expr {double([[$low getBBox] yMin]) / $dbu - $turn_margin}] [expr {$end + $turn_east}] \
        [expr {double([[$high getBBox] yMax]) / $dbu + $turn_margin}]]
}

# COEF2 SOUTH SIDE
# COEF2's pins face north, but resampler 2 also reads the delay line under it, and the gated netlist of release
# 1.1 drew 58% of the resampler's cells beside the macro into the strip on its south side. A partial blockage over
# that strip, from COEF2's west end to ALN2, keeps cells there to 30% and leaves ALN2's pin side to its delay line.
# Over the whole width the delay logic crowded ALN2's corner and left a track of overflow there.
set strip_density 30
set low [$macro(aln1) getBBox]
set high [$macro(coef2) getBBox]
set east [$macro(aln2) getBBox]
create_blockage -max_density $strip_density -region [list [expr {double([$high xMin]) / $dbu}] \
    [expr {double([$low yMax]) / $dbu + $halo}] [expr {double([$east xMin]) / $dbu - $halo}] \
    [expr {double([$high yMin]) / $dbu - $halo}]]

# ALN1 NORTH-EAST CORNER
# The tie cells of ALN1's constant BIST and mask pins gathered in the column just east of its halo, and their
# routes up to the pin edge left a track of overflow on Metal2 at the corner. A partial blockage there keeps the
# cells to 30% and spreads the ties along the pin edge.
set corner_width 40.0
set corner_depth 60.0
set corner_density 30
set low [$macro(aln1) getBBox]
create_blockage -max_density $corner_density -region [list [expr {double([$low xMax]) / $dbu + $halo}] \
    [expr {double([$low yMax]) / $dbu - $corner_depth}] [expr {double([$low xMax]) / $dbu + $halo + $corner_width}] \
    [expr {double([$low yMax]) / $dbu + $halo}]]

# COEF2 WEST END
# Synthesized for 7.5 ns, the deskew logic packs the room west of COEF2, and its routes north past the macro's
# west end left one to two tracks of vertical Metal2 overflow there, first at the south-west corner and, with that
# corner blocked, higher up. With the whole west end blocked, a later placement crowded the north-west corner
# instead and left a track of Metal5 overflow beside COEF2's pin edge. A partial blockage from 100 um west of the
# macro to 60 um along its pin edge keeps the cells there to 30%.
set end_west 100.0
set end_east 60.0
set end_below 50.0
set end_above 50.0
set high [$macro(coef2) getBBox]
create_blockage -max_density $corner_density -region [list \
    [expr {double([$high xMin]) / $dbu - $halo - $end_west}] [expr {double([$high yMin]) / $dbu - $end_below}] \
    [expr {double([$high xMin]) / $dbu + $end_east}] [expr {double([$high yMax]) / $dbu + $end_above}]]

check_macros $block

# REPORT
set report [open $::env(FLOW_REPORTS)/macros.txt w]
foreach {key path master} $plan {
    set box [$macro($key) getBBox]
    puts $report [format "%-6s %-32s %s %9.2f %9.2f %9.2f %9.2f" $key [$macro($key) getName] [$macro($key) getOrient] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $report

write_db $::env(FLOW_OUTPUT)
