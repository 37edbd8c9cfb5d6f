# Azov-HGE top macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Return the instances of a master, sorted by name.
proc instances_of {block master_name} {
  set named {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend named [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $named] {lindex $pair 1}]
}

set partitions [instances_of $block hge_level]
set grid_banks [instances_of $block fakeram_256x128]
if {[llength $partitions] != 8 || [llength $grid_banks] != 8} {
  utl::error FLW 901 "expected 8 hge_level and 8 fakeram_256x128 instances, found [llength $partitions] and [llength $grid_banks]"
}

set partition_master [[lindex $partitions 0] getMaster]
set partition_width [expr {[$partition_master getWidth] / double($dbu)}]
set partition_height [expr {[$partition_master getHeight] / double($dbu)}]
set bank_master [[lindex $grid_banks 0] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]

# south band, partition rows and the spine
set south_band 30.24
set row_gap 4.32
set bank_gap 2.16
set marcher_channel 12.0
set spine_left [expr {$core_left + $partition_width}]
set spine_right [expr {$core_right - $partition_width}]
set spine_center [expr {($spine_left + $spine_right) / 2}]
set stack_top [expr {$core_bottom + $south_band + 4 * $partition_height + 3 * $row_gap}]
puts "azov_hge floorplan: partition [format %.2f $partition_width] x [format %.2f $partition_height], spine [format %.2f [expr {$spine_right - $spine_left}]] um, stack top [format %.2f $stack_top] of [format %.2f $core_top]"

# check the outline against the plan
if {$stack_top > $core_top} {
  utl::error FLW 902 "four partition rows need [format %.2f $stack_top] um, the core is [format %.2f $core_top] um high"
}
set side_channel [expr {($spine_right - $spine_left - 2 * $bank_width - $marcher_channel) / 2}]
if {$side_channel < 4.0} {
  utl::error FLW 903 "the spine leaves [format %.2f $side_channel] um beside the grid banks"
}

# Place the partitions. The west column is mirrored so that every port edge faces the spine.
foreach inst $partitions index {0 1 2 3 4 5 6 7} {
  set row [expr {$index % 4}]
  set y [expr {$core_bottom + $south_band + $row * ($partition_height + $row_gap)}]
  if {$index < 4} {
    place_macro -macro_name [$inst getName] -location [list $core_left $y] -orientation MY
  } else {
    place_macro -macro_name [$inst getName] -location [list $spine_right $y] -orientation R0
  }
  $inst setPlacementStatus FIRM
}

# Place the grid banks in two facing columns with the marcher between their pin edges.
foreach inst $grid_banks index {0 1 2 3 4 5 6 7} {
  set row [expr {$index % 4}]
  set y [expr {$core_bottom + $south_band + $bank_gap + $row * ($bank_height + $bank_gap)}]
  if {$index < 4} {
    set x [expr {$spine_center - $marcher_channel / 2 - $bank_width}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY
  } else {
    set x [expr {$spine_center + $marcher_channel / 2}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
  }
  $inst setPlacementStatus FIRM
}

foreach inst [concat $partitions $grid_banks] {
  set box [$inst getBBox]
  puts [format "  %-40s %-6s %8.2f %8.2f" [$inst getName] [$inst getOrient] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
