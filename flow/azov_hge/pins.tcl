# Azov-HGE top pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]

# Return the bits of a bus, lowest first.
proc bus_bits {block name} {
  set bits {}
  foreach term [$block getBTerms] {
    if {[regexp "^${name}\\\[(\\d+)\\\]\$" [$term getName] -> index]} {
      lappend bits [list $index [$term getName]]
    }
  }
  return [lmap pair [lsort -integer -index 0 $bits] {lindex $pair 1}]
}

# pin groups along the south edge, west to east
set register_group [concat clk rst_n clk_reg rst_reg_n reg_req reg_we \
  [bus_bits $block reg_addr] [bus_bits $block reg_wdata] reg_ack [bus_bits $block reg_rdata]]
set ray_group [concat ray_valid ray_ready [bus_bits $block ray_data]]
set feature_group [concat feat_valid feat_ready [bus_bits $block feat_data]]
set scan_group {scan_en test_mode}
foreach input [bus_bits $block scan_in] output [bus_bits $block scan_out] {
  lappend scan_group $input $output
}
set groups [list $register_group $ray_group $feature_group $scan_group]

# check that every port is in exactly one group
set listed [lsort [concat {*}$groups]]
set ports [lsort [lmap term [$block getBTerms] {$term getName}]]
if {$listed ne $ports} {
  utl::error FLW 911 "pin groups and ports differ: [llength $listed] listed, [llength $ports] ports"
}

# Space the pins on whole M5 tracks and share the rest of the edge between the groups.
set track 0.048
set track_offset 0.012
set margin 1.0
set span [expr {$die_right - $die_left - 2 * $margin}]
set count [llength $listed]
set pitch [expr {min(0.48, floor($span / ($count + 8) / $track) * $track)}]
set gap [expr {($span - $pitch * ($count - [llength $groups])) / ([llength $groups] - 1)}]
if {$pitch < 2 * $track || $gap < 0} {
  utl::error FLW 912 "$count pins do not fit on the south edge"
}
puts "azov_hge pins: $count on the south edge, pitch $pitch um, [format %.2f $gap] um between groups"

set x [expr {$die_left + $margin}]
foreach group $groups {
  foreach name $group {
    set snapped [expr {$track_offset + round(($x - $track_offset) / $track) * $track}]
    place_pin -pin_name $name -layer M5 -location [list $snapped 0] -pin_size {0.024 0.24} -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
  set x [expr {$x - $pitch + $gap}]
}
