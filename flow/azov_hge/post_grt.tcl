# Top repair after global routing

source $::env(COMMON_FLOW)/macro_pins.tcl
source $::env(TOP_FLOW)/collar_drive.tcl
source $::env(TOP_FLOW)/bus_buffers.tcl

# Slew and setup are repaired on the global routes, where the clock arrivals are those that
# detailed routing will keep: on TC11 the partition clock pins came out 57 to 158 ps later than
# the tree stage had estimated them, and the top registers 40 ps later at the median. Every change to the
# design, the collar nets' hold flags included, is made inside an incremental route: set or cleared
# outside it, they left the parasitics inconsistent and repair stopped on EST-0104 (TC10 trials). The
# collar nets are released for repair, any cell that repair puts between a collar register and its bank
# pin is removed again, and the nets are held once more before the collar drivers are sized.
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
set collar [macro_pins::collar fakeram_256x128]
macro_pins::release $collar

# a buffer beside each partition pin of the shared buses, before net repair
bus_buffers::insert BUFx4_ASAP7_75t_R

# Repair slew to 20% under the limit. TR11 left 26 pins over the limit at SS on these estimates and 267
# after detailed routing.
set ::env(SLEW_MARGIN) 20
repair_design_helper
# Setup repair on these routes takes about a minute a pass; four passes left TR12c at -86.3 ps. Buffer
# removal is left out: on TR17 it took buffers off the configuration bus to the farthest partition and took
# the worst slack from -165.9 to -655.1 ps in two moves, and the repair ended at -225.5 ps on that bus.
repair_timing_helper -setup -max_passes 10 -skip_buffer_removal
# Setup repair leaves slew misses of its own (38 pins at SS on TR10's global route), so slew is repaired again.
repair_design_helper
macro_pins::strip fakeram_256x128
macro_pins::strip_read fakeram_256x128
set collar [macro_pins::collar fakeram_256x128]
macro_pins::protect $collar
# Size the collar drivers to 0.20 ns. At 0.26 ns TR11's collar nets came out at up to 0.457 ns after routing.
collar_drive::size $collar 0.20 4

# Repair hold with the collar nets and the read nets held, so that no delay cell goes between a register and
# a bank pin. The repair must keep 80 ps of setup slack: without a margin it put an HB4 (about 50 ps at BC,
# 120 ps at WC) on a feature output path of TR12 and left it at -115 ps. TR8's repair here ran for hours on a
# gated-tree leaf that routing made late; with the short clock nets it took 43 minutes on TR12.
set read_nets {}
foreach bank [[ord::get_db_block] getInsts] {
  if {[[$bank getMaster] getName] ne "fakeram_256x128"} continue
  foreach iterm [$bank getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend read_nets [$iterm getNet] }
  }
}
proc repair_hold_held {read_nets} {
  foreach net $read_nets { $net setDoNotTouch 1 }
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]
  if {[catch {repair_timing_helper -hold -setup_margin 80 -max_buffer_percent 5} message]} {
    utl::warn FLW 944 "hold repair stopped: $message"
  }
  set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]
  foreach net $read_nets { $net setDoNotTouch 0 }
  macro_pins::strip_read fakeram_256x128
  # Net repair may leave a buffer over a partition, beyond the placer's default reach; the tree stage
  # gives the same fallback.
  if {[catch {detailed_placement} message]} {
    utl::warn FLW 969 "global-route stage: placement failed at the default reach ($message), placed again at half a partition"
    detailed_placement -max_displacement {1450 350}
  }
  check_placement -verbose
}
repair_hold_held $read_nets
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt

# Repair hold once more on the routes that the new cells got. On TR12c the repair ended at -27.8 ps, and
# legalization and the incremental route left -46.6 ps at partition input pins with over 500 ps of setup slack.
estimate_parasitics -global_routing
report_worst_slack -min
global_route -start_incremental
repair_hold_held $read_nets
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_hold.rpt

# report
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
