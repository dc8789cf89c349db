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
set site_width [layout_value outline site_um]
set row_height [layout_value outline row_um]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# PLACES
# Every SRAM has its pins along one long edge, which is the bottom edge in R0. R0 faces them south and MX north.
# The description gives each macro's lower-left corner and orientation, which must lie on whole sites and rows.
set channel [layout_value macros channel_um]
if {[lsort [dict keys [layout_value macros places]]] ne [lsort [array names macro]]} {
    error "macros: the description places [lsort [dict keys [layout_value macros places]]]"
}
foreach {key place} [layout_value macros places] {
    lassign $place x y orientation
    if {abs(($x - $core_left) / $site_width - round(($x - $core_left) / $site_width)) > 1e-6
        || abs(($y - $core_bottom) / $row_height - round(($y - $core_bottom) / $row_height)) > 1e-6} {
        error "macros: $key at $x $y is off the site and row grid"
    }
    place_macro -macro_name [$macro($key) getName] -location [list $x $y] -orientation $orientation -exact
}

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
set halo [layout_value macros halo_um]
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
# blockages around each end, over the COEF0 and COEF1 pair as one, hold global placement there to 15% of the target
# density, and the legalizer, which treats every partial blockage as a full one, then moves those cells out, so the
# ends keep no cells and leave the tracks to the routes that turn round the ends. The other partial blockages below
# end empty the same way. At 20% the fully balanced clock tree left 2 tracks of overflow
# just above the north-east corner of COEF0. In the compact part the register file's routes come down from a
# pocket only 200 um above COEF0, and the placed design's global route overflowed beside the pair's east end, so
# the pair's region reaches up to the north row's halo (pair_north_um above COEF0).
set turn_west [layout_value blockages coef_turn west_um]
set turn_east [layout_value blockages coef_turn east_um]
set turn_margin [layout_value blockages coef_turn margin_um]
set turn_density [layout_value blockages coef_turn density]
set pair_north [layout_value blockages coef_turn pair_north_um]
foreach {low high above} [list $macro(coef1) $macro(coef0) $pair_north $macro(coef2) $macro(coef2) $turn_margin] {
    set end [expr {double([[$high getBBox] xMax]) / $dbu}]
    create_blockage -max_density $turn_density -region [list [expr {$end - $turn_west}] \
        [expr {double([[$low getBBox] yMin]) / $dbu - $turn_margin}] [expr {$end + $turn_east}] \
        [expr {double([[$high getBBox] yMax]) / $dbu + $above}]]
}

# COEF2 SOUTH SIDE
# Where COEF2's pins face north, resampler 2 still reads the delay line under it, and the gated netlist of release
# 1.1 drew 58% of the resampler's cells beside the macro into the strip on its south side. A partial blockage over
# that strip, from COEF2's west end to ALN2, at 30% keeps it clear and leaves ALN2's pin side to its delay line.
# Over the whole width the delay logic crowded ALN2's corner and left a track of overflow there. A description
# that turns COEF2 to face the strip leaves the blockage out.
if {[dict exists $::layout blockages coef2_south]} {
    set strip_density [layout_value blockages coef2_south density]
    set low [$macro(aln1) getBBox]
    set high [$macro(coef2) getBBox]
    set east [$macro(aln2) getBBox]
    create_blockage -max_density $strip_density -region [list [expr {double([$high xMin]) / $dbu}] \
        [expr {double([$low yMax]) / $dbu + $halo}] [expr {double([$east xMin]) / $dbu - $halo}] \
        [expr {double([$high yMin]) / $dbu - $halo}]]
}

# ALN1 NORTH-EAST CORNER
# The tie cells of ALN1's constant BIST and mask pins gathered in the column just east of its halo, and their
# routes up to the pin edge left a track of overflow on Metal2 at the corner. A partial blockage at 30% keeps the
# corner clear and spreads the ties along the pin edge.
set corner_width [layout_value blockages aln1_corner width_um]
set corner_depth [layout_value blockages aln1_corner depth_um]
set corner_density [layout_value blockages aln1_corner density]
set low [$macro(aln1) getBBox]
create_blockage -max_density $corner_density -region [list [expr {double([$low xMax]) / $dbu + $halo}] \
    [expr {double([$low yMax]) / $dbu - $corner_depth}] [expr {double([$low xMax]) / $dbu + $halo + $corner_width}] \
    [expr {double([$low yMax]) / $dbu + $halo}]]

# BLOB0 SOUTH-WEST CORNER
# The register file fills the north pin window, and its configuration buses to the sizer and the normalizers run
# down past BLOB0's south-west corner into the band. The compact part's first routes left a track of vertical
# overflow at that corner. A partial blockage at 30% keeps the window's south-east corner clear and leaves the
# tracks to the buses.
set corner_width [layout_value blockages blob0_corner width_um]
set corner_depth [layout_value blockages blob0_corner depth_um]
set corner_density [layout_value blockages blob0_corner density]
set high [$macro(blob0) getBBox]
create_blockage -max_density $corner_density -region [list \
    [expr {double([$high xMin]) / $dbu - $halo - $corner_width}] [expr {double([$high yMin]) / $dbu - $halo}] \
    [expr {double([$high xMin]) / $dbu}] [expr {double([$high yMin]) / $dbu + $corner_depth}]]

# COEF WEST ENDS
# Synthesized for 7.5 ns, the deskew logic packs the room west of COEF2, and its routes north past the macro's
# west end left one to two tracks of vertical Metal2 overflow there, first at the south-west corner and, with that
# corner blocked, higher up. With the whole west end blocked, a later placement crowded the north-west corner
# instead and left a track of Metal5 overflow beside COEF2's pin edge. A partial blockage from 100 um west of the
# macro to 60 um along its pin edge, at 30%, keeps that end clear. In the compact part's lower band the west end
# of the COEF0 and COEF1 pair overflowed the same way, so the pair gets one too. The horizontal tracks just south of
# both west ends fill up to 215 um along the pin edge, so on that side the blockage reaches south_east_um along it.
set end_west [layout_value blockages coef_west west_um]
set end_east [layout_value blockages coef_west east_um]
set end_south_east [layout_value blockages coef_west south_east_um]
set end_below [layout_value blockages coef_west below_um]
set end_above [layout_value blockages coef_west above_um]
set end_density [layout_value blockages coef_west density]
foreach {low high} [list $macro(coef2) $macro(coef2) $macro(coef1) $macro(coef0)] {
    create_blockage -max_density $end_density -region [list \
        [expr {double([[$high getBBox] xMin]) / $dbu - $halo - $end_west}] \
        [expr {double([[$low getBBox] yMin]) / $dbu - $end_below}] \
        [expr {double([[$high getBBox] xMin]) / $dbu + $end_east}] \
        [expr {double([[$high getBBox] yMax]) / $dbu + $end_above}]]
    create_blockage -max_density $end_density -region [list \
        [expr {double([[$high getBBox] xMin]) / $dbu + $end_east}] \
        [expr {double([[$low getBBox] yMin]) / $dbu - $end_below}] \
        [expr {double([[$high getBBox] xMin]) / $dbu + $end_south_east}] \
        [expr {double([[$low getBBox] yMin]) / $dbu}]]
}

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
