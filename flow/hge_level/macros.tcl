# Bank placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

# find the banks in index order
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
        lappend banks [list [$inst getName] $inst]
    }
}
set banks [lmap entry [lsort -dictionary -index 0 $banks] {lindex $entry 1}]
if {[llength $banks] != 8} {
    utl::error FLW 901 "expected 8 fakeram_256x64 banks, found [llength $banks]"
}
set bank_width [[[lindex $banks 0] getMaster] getWidth]
set bank_height [[[lindex $banks 0] getMaster] getHeight]

# size the pin channel
# Each facing pair shares one channel, which holds both banks' collars (input registers, BIST mux,
# read-data register and comparator). It is sized to fill at 65% along the bank's height and is never
# wider than the 12 um allowed for a channel.
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} { lappend cells [list [$inst getName] [expr {[$master getWidth] * [$master getHeight]}]] }
}
set collar_area 0.0
foreach bank [lrange $banks 0 1] {
    # The collar is the lowest module above the bank that holds standard cells (the SRAM wrapper holds none).
    set path [split [$bank getName] /]
    for {set depth [expr {[llength $path] - 1}]} {$depth > 0} {incr depth -1} {
        set prefix [join [lrange $path 0 [expr {$depth - 1}]] /]/
        set area 0
        foreach cell $cells {
            if {[string first $prefix [lindex $cell 0]] == 0} { incr area [lindex $cell 1] }
        }
        if {$area > 0} break
    }
    set collar_area [expr {$collar_area + $area / double($dbu * $dbu)}]
}
set channel_um [expr {$collar_area / (0.65 * $bank_height / $dbu)}]
set channel_um [expr {min(max($channel_um, 4.0), 12.0)}]
set channel [expr {int(ceil($channel_um * $dbu / $site_width)) * $site_width}]
utl::info FLW 902 [format "bank pair collar %.1f um2, pin channel %.2f um" $collar_area [expr {$channel / double($dbu)}]]

# find the row origins
# Rows of 0.27 um and M4 tracks of 0.048 um meet every 2.16 um, so a bank's origin is stepped in from the
# north or south edge to the first row at which its M4 pins also sit on tracks.
set pin_box [lindex [[lindex [[[[lindex $banks 0] getMaster] findMTerm clk] getMPins] 0] getGeometry] 0]
set pin_offset [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set m4_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
set m4_first [lindex $m4_tracks 0]
set m4_pitch [expr {[lindex $m4_tracks 1] - $m4_first}]
proc on_track {y} {
    global pin_offset m4_first m4_pitch
    return [expr {($y + $pin_offset - $m4_first) % $m4_pitch == 0}]
}
set north_y [expr {[$core yMin] + (([$core yMax] - $bank_height - [$core yMin]) / $row_height) * $row_height}]
set south_y [$core yMin]
for {set step 0} {$step < 8 && ![on_track $north_y]} {incr step} { incr north_y -$row_height }
for {set step 0} {$step < 8 && ![on_track $south_y]} {incr step} { incr south_y $row_height }
if {![on_track $north_y] || ![on_track $south_y]} {
    utl::warn FLW 904 "bank pins can't be put on M4 tracks at a row origin"
}

# place the pairs
# Pairs stand in a north and a south row against the east edge, away from the spine. In each pair the
# even bank is mirrored so that both pin edges face the channel, and neighbouring pairs stand back to back.
set core_left [$core xMin]
set east_x [expr {$core_left + (([$core xMax] - $bank_width - $core_left) / $site_width) * $site_width}]
proc snap_to_site {x} {
    global core_left site_width
    return [expr {$core_left + (($x - $core_left) / $site_width) * $site_width}]
}
set west_pair_x [snap_to_site [expr {[snap_to_site [expr {$east_x - $channel - $bank_width}]] - $bank_width}]]
foreach {index y} [list 0 $north_y 2 $north_y 4 $south_y 6 $south_y] {
    set right_x [expr {($index / 2) % 2 ? $west_pair_x : $east_x}]
    set left_x [snap_to_site [expr {$right_x - $channel - $bank_width}]]
    set left [lindex $banks $index]
    set right [lindex $banks [expr {$index + 1}]]
    place_macro -macro_name [$left getName] -orientation MY -exact \
        -location [list [expr {$left_x / double($dbu)}] [expr {$y / double($dbu)}]]
    place_macro -macro_name [$right getName] -orientation R0 -exact \
        -location [list [expr {$right_x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# fix and report
foreach bank $banks {
    $bank setPlacementStatus FIRM
    set box [$bank getBBox]
    utl::info FLW 903 [format "%s %s at (%.3f, %.3f)" [$bank getName] [$bank getOrient] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
