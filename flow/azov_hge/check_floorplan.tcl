# Azov-HGE top floorplan and scan check

set database $::env(CHECK_DB)
if {![file exists $database]} {
  puts "FAIL database $database not found"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

# Print one result and count a failure.
proc report {ok name detail} {
  global failures
  if {!$ok} { incr failures }
  puts [format "%-5s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_center [expr {([$die xMin] + [$die xMax]) / 2}]

# instances by kind
set partitions {}
set banks {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  switch -glob -- [$master getName] {
    hge_level { lappend partitions $inst }
    fakeram_256x128 { lappend banks $inst }
    TAPCELL* - FILLER* - DECAP* {}
    default { lappend cells $inst }
  }
}
puts "checking [file tail $database]: [llength $partitions] partitions, [llength $banks] grid banks, [llength $cells] cells"

# utilization of the area that macros leave free
set core_area [expr {[$core dx] / $dbu * [$core dy] / $dbu}]
set macro_area 0.0
foreach inst [concat $partitions $banks] {
  set box [$inst getBBox]
  set macro_area [expr {$macro_area + [$box getDX] / $dbu * [$box getDY] / $dbu}]
}
set cell_area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] / $dbu * [$master getHeight] / $dbu}]
}
set free [expr {$core_area - $macro_area}]
set utilization [expr {100.0 * $cell_area / $free}]
report [expr {$utilization <= 53.0}] utilization [format "%.1f%% of %.0f um2 free (limit 53%%), cells and macros %.1f%% of the core" \
  $utilization $free [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# every cell placed, none in a macro halo or a plain channel
set halos {}
foreach inst [concat $partitions $banks] {
  set box [$inst getBBox]
  lappend halos [list [expr {[$box xMin] - 1.0 * $dbu}] [expr {[$box yMin] - 2.0 * $dbu}] [expr {[$box xMax] + 1.0 * $dbu}] [expr {[$box yMax] + 2.0 * $dbu}]]
}
set unplaced 0
set blocked 0
foreach inst $cells {
  if {![$inst isPlaced]} { incr unplaced; continue }
  set box [$inst getBBox]
  foreach halo $halos {
    lassign $halo left bottom right top
    if {[$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom} {
      incr blocked
      break
    }
  }
}
set channel_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach halo $halos {
    lassign $halo left bottom right top
    if {[$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom} {
      incr channel_rows
      break
    }
  }
}
report [expr {$unplaced == 0}] placed "$unplaced unplaced cells"
report [expr {$blocked == 0 && $channel_rows == 0}] keep-outs "$blocked cells and $channel_rows rows within 1 um (x) or 2 um (y) of a macro"

# partitions: four a side, the west column mirrored, rows apart by plain channels of at most 12 um
set west 0
set east 0
set wrong {}
foreach inst $partitions {
  set box [$inst getBBox]
  set center [expr {([$box xMin] + [$box xMax]) / 2}]
  if {$center < $die_center} {
    incr west
    if {[$inst getOrient] ne "MY"} { lappend wrong "[$inst getName] [$inst getOrient]" }
  } else {
    incr east
    if {[$inst getOrient] ne "R0"} { lappend wrong "[$inst getName] [$inst getOrient]" }
  }
  if {[$inst getPlacementStatus] ne "FIRM"} { lappend wrong "[$inst getName] not fixed" }
}
report [expr {$west == 4 && $east == 4 && [llength $wrong] == 0}] partitions "$west west, $east east [join $wrong {, }]"

# grid banks: two facing columns with their pin edges across a channel of at most 12 um
set wrong {}
set west_edge {}
set east_edge {}
foreach inst $banks {
  set box [$inst getBBox]
  if {([$box xMin] + [$box xMax]) / 2 < $die_center} {
    if {[$inst getOrient] ne "MY"} { lappend wrong "[$inst getName] [$inst getOrient]" }
    lappend west_edge [$box xMax]
  } else {
    if {[$inst getOrient] ne "R0"} { lappend wrong "[$inst getName] [$inst getOrient]" }
    lappend east_edge [$box xMin]
  }
}
set channel [expr {[llength $west_edge] && [llength $east_edge] ? ([tcl::mathfunc::min {*}$east_edge] - [tcl::mathfunc::max {*}$west_edge]) / $dbu : -1}]
report [expr {[llength $west_edge] == 4 && [llength $east_edge] == 4 && [llength $wrong] == 0 && $channel > 0 && $channel <= 12.0}] grid-banks \
  [format "%d west, %d east, channel %.2f um %s" [llength $west_edge] [llength $east_edge] $channel [join $wrong {, }]]

# pins on the south edge, in the order register port, rays, features, scan
set groups {}
set off_edge {}
set signal_pins 0
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  incr signal_pins
  set name [$term getName]
  set box [$term getBBox]
  if {[$box yMin] != [$die yMin]} { lappend off_edge $name }
  switch -regexp -- $name {
    {^(clk|rst_n|clk_reg|rst_reg_n|reg_.*)$} { set group 0 }
    {^ray_} { set group 1 }
    {^feat_} { set group 2 }
    default { set group 3 }
  }
  dict lappend groups $group [$box xMin]
}
set ordered 1
for {set group 0} {$group < 3} {incr group} {
  if {[tcl::mathfunc::max {*}[dict get $groups $group]] >= [tcl::mathfunc::min {*}[dict get $groups [expr {$group + 1}]]]} { set ordered 0 }
}
set clock_x [[[$block findBTerm clk] getBBox] xMin]
set westmost [expr {$clock_x == [tcl::mathfunc::min {*}[concat {*}[dict values $groups]]]}]
report [expr {[llength $off_edge] == 0 && $ordered && $westmost}] pins \
  "$signal_pins pins, [llength $off_edge] off the south edge, groups in order: $ordered, clk westmost: $westmost"

# Return the flops that a net reaches on SI, through buffers.
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[string match BUF* $master]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} { lappend nets [$output getNet] }
      }
    }
  }
  return $found
}

# Return the port that a net reaches, through buffers.
proc scan_port {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach term [$current getBTerms] { return [$term getName] }
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return ""
}

# Return the clock port behind a flop, through buffers, inverters and clock gates.
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach term [$net getBTerms] { return [$term getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} break
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} { set input [$driver findITerm A] }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

# scan chains of the top's own flops
set plain 0
set scan_flops 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master]} { incr plain }
  if {[string match SDFH* $master]} { incr scan_flops }
}
set partition_master [[ord::get_db] findMaster hge_level]
set first_chain [expr {[llength $partitions] * [llength [lsearch -all [lmap mterm [$partition_master getMTerms] {$mterm getName}] {scan_in\[*}]]}]
set chain_count [llength [lsearch -all [lmap term [$block getBTerms] {$term getName}] {scan_in\[*}]]
set lengths {}
set chain_faults {}
set visited 0
for {set chain $first_chain} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set clocks {}
  set last ""
  while {$net ne "NULL"} {
    set next [scan_loads $net]
    if {[llength $next] == 0} break
    if {[llength $next] > 1} { lappend chain_faults "chain $chain forks"; break }
    set last [lindex $next 0]
    incr length
    dict set clocks [clock_port $last] 1
    set net [[$last findITerm QN] getNet]
    if {$length > 20000} { lappend chain_faults "chain $chain loops"; break }
  }
  incr visited $length
  lappend lengths $length
  if {$length > 350} { lappend chain_faults "chain $chain holds $length" }
  if {[dict size $clocks] > 1} { lappend chain_faults "chain $chain mixes [dict keys $clocks]" }
  if {$last ne "" && [string match *meta* [$last getName]]} { lappend chain_faults "chain $chain ends on [$last getName]" }
  if {$last ne "" && [scan_port $net] ne "scan_out\[$chain\]"} { lappend chain_faults "chain $chain does not reach scan_out\[$chain\]" }
}
report [expr {$plain == 0 && $visited == $scan_flops && $scan_flops > 0 && [llength $chain_faults] == 0}] scan-chains \
  "$scan_flops scan flops, $plain plain, $visited on [llength $lengths] chains (longest [tcl::mathfunc::max 0 {*}$lengths]) [join [lrange $chain_faults 0 4] {, }]"

# nothing above M7: pins, supply wires and the flow setting
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer M7] getRoutingLevel]
set high {}
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} { lappend high [$term getName] }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} { lappend high [$net getName]; break }
    }
  }
}
set setting [expr {[info exists ::env(MAX_ROUTING_LAYER)] ? $::env(MAX_ROUTING_LAYER) : "unset"}]
if {$setting ne "M7"} { lappend high "MAX_ROUTING_LAYER $setting" }
report [expr {[llength $high] == 0}] routing-layers "flow setting $setting, [llength [lsort -unique $high]] faults [join [lrange [lsort -unique $high] 0 4] {, }]"

if {$failures} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: all passed"
exit 0
