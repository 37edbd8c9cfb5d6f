# Azov-HGE top grid bank clocks and timing repair

global grid_clock_nets partition_clock_pins
source $::env(COMMON_FLOW)/macro_pins.tcl
source $::env(TOP_FLOW)/clock_trunk.tcl
source $::env(TOP_FLOW)/clock_skew.tcl
source $::env(TOP_FLOW)/collar_drive.tcl
source $::env(HGE_ROOT)/flow/hge_level/clock_gates.tcl

# the trunk to the partitions, and the register tree balanced against the partitions' registers
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5

# no clock buffer whose nets leave it in the channel between the grid bank columns
clock_skew::clear_bank_channel fakeram_256x128

# Split the clock nets still longer than 90 um. The builder's own net repair leaves nets up to 160 um,
# which routing makes slower than its estimate.
repair_clock_nets -max_wire_length 90

# far leaves on near branch points, early leaves delayed to the tree's 90th percentile, late clock gates
# pulled up the tree as in the partition, and early clock gates delayed to the same target
clock_skew::rehang WC 60.0
# Split the long nets that re-hanging made. On TR10 a branch buffer drove 13 loads up to 200 um away, and
# the leaves on it saw 480 ps of slew on the global routes.
estimate_parasitics -placement
repair_clock_nets -max_wire_length 90
set skew_target [clock_skew::pad leaves WC "" 0.9 12.0 40.0 10]
clock_gates::hoist WC 25.0 8
clock_skew::pad gates WC $skew_target 0.9 12.0 40.0 10

set centre_net [clock_trunk::build $partition_clock_pins]
set tree_root [clock_trunk::tree_root [[ord::get_db_block] findInst clktrunk_1]]
clock_trunk::balance $tree_root $centre_net $partition_clock_pins [clock_trunk::partition_insertion] 40

# Drive each grid bank's clock pin from its own buffer, timed against both sides of the bank. Every register
# at the bank's inputs must trail the bank by 40 ps at BC on placement estimates, which is the hold margin of
# the bank pins (no hold cell may go on their nets) and must still be 20 ps at FF once routed. The read
# registers may trail the bank by at most 175 ps at WC: the macro's access time is 218 ps, 196 ps at the early
# derate, and the rest is the capture's hold and routing. A register behind a clock gate counts through the
# gate, since the bank's clock is never gated: on TR7, which took the registers' own leaves, the banks hung
# behind their write-data gates and failed BIST.
set collar [macro_pins::collar fakeram_256x128]
foreach entry $grid_clock_nets {
  set bank [lindex $entry 0]
  set registers [lsort -unique [dict get $collar owners [$bank getName]]]
  clock_skew::drive_bank $bank $registers 40.0 BUFx12f_ASAP7_75t_R 175.0 8
}

# budgets against the built tree
global_connect
source $::env(TOP_SDC)
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# repair and legalize
# With the registers balanced against the partitions, the misses left are paths, not the tree. Repair
# stops on a held net whenever a move would reconnect it (ODB-0373), so the collar nets are released for
# setup repair; any buffer that repair puts between a collar register and its bank pin is removed again
# and the nets are held once more. Setup repair is bounded in passes, because a miss that the tree still
# causes would keep it running for hours; hold repair may use the HB delay cells, which the platform bars.
report_worst_slack -max
report_worst_slack -min
clock_skew::buffer_enables 40.0 BUFx4f_ASAP7_75t_R
set collar [macro_pins::collar fakeram_256x128]
macro_pins::release $collar
collar_drive::split_scan $collar
estimate_parasitics -placement
repair_timing_helper -setup -max_passes 4
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]
# On the first top tree 12,298 endpoints missed hold by the margin, most of them scan inputs between
# neighbours on different branches, and repair stopped at its buffer limit (RSZ-0060). The limit stays,
# and the misses left are reported by the sign-off run.
if {[catch {repair_timing_helper -hold -max_buffer_percent 15} message]} {
  utl::warn FLW 943 "hold repair stopped: $message"
}
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]
macro_pins::strip fakeram_256x128
macro_pins::strip_read fakeram_256x128
set collar [macro_pins::collar fakeram_256x128]
macro_pins::protect $collar
estimate_parasitics -placement
repair_design_helper
collar_drive::size $collar 0.20 4 -placement

# Net repair places its buffers along the net's tree, which may cross a partition, and a buffer left near
# the middle of one lies farther from a free site than the placer's default reach (500 sites, 100 rows).
# On TR22's first tree stage one such buffer, wire31319, failed placement (DPL-0036). The cells over a
# block are listed, and placement is tried again with a reach of half a partition (78 um by 95 um).
proc over_blocks {} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend boxes [list [$inst getName] [$inst getBBox]] }
  }
  set found 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
    lassign [$inst getLocation] x y
    foreach entry $boxes {
      lassign $entry name box
      if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
        utl::info FLW 966 [format "tree stage: %s at (%.2f, %.2f) um lies over %s" [$inst getName] \
          [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $name]
        incr found
        break
      }
    }
  }
  return $found
}
utl::info FLW 967 "tree stage: [over_blocks] cells lie over a block before placement"
if {[catch {detailed_placement} message]} {
  utl::warn FLW 968 "tree stage: placement failed at the default reach ($message), placed again at half a partition"
  detailed_placement -max_displacement {1450 350}
}
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
