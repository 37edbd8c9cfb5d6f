# Repair on the global routes

source $::env(HGE_ROOT)/flow/common/macro_pins.tcl
source $::env(HGE_ROOT)/flow/azov_hge/collar_drive.tcl

proc report_timing_summary {when} {
    puts "post_grt: $when"
    report_worst_slack -max
    report_worst_slack -min
    puts "post_grt: [sta::endpoint_violation_count max] setup and [sta::endpoint_violation_count min] hold endpoints,\
        [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
}

# timing before repair
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_timing_summary "before repair"

# release the collar nets
# Every change, the nets' hold flags included, is made inside the incremental route, as at the top: set or
# cleared outside it, they left the parasitics inconsistent and repair stopped on EST-0104.
global_route -start_incremental
set collar [macro_pins::collar fakeram_256x64]
macro_pins::release $collar

# repair slew and setup
# Slew is repaired to 20% under the limit: R6 had 43 pins over it at SS on its global routes and 85 once
# detailed routing was done. Setup repair is bounded in passes so that a miss the tree causes can't keep it
# running; a second net repair mends the slew that its moves leave.
set ::env(SLEW_MARGIN) 20
repair_design_helper
repair_timing_helper -setup -max_passes 10
repair_design_helper

# clear the bank pins and size the collar drivers
macro_pins::strip fakeram_256x64
macro_pins::strip_read fakeram_256x64
set collar [macro_pins::collar fakeram_256x64]
collar_drive::size $collar 0.20 4

# repair hold
# The collar nets stay released, so that the scan hops on them (R6's worst, bank 1's wdata_q[60] to ce_q)
# can take a delay cell on their own branch; any cell put in front of a bank pin is removed again below.
# The HB delay cells are released for this repair only, as at the tree stage. The margin is 10 ps, under
# the tree stage's 15, because R6's global routes read hold 8 ps worse than its extracted routing did, and
# the buffer limit bounds the repair.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]
if {[catch {repair_timing_helper -hold -hold_margin 10 -max_buffer_percent 5} message]} {
    utl::warn FLW 934 "hold repair stopped: $message"
}
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]
macro_pins::strip fakeram_256x64
macro_pins::strip_read fakeram_256x64
macro_pins::protect [macro_pins::collar fakeram_256x64]

# legalize and route the changed nets
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt

# timing after repair
estimate_parasitics -global_routing
report_timing_summary "after repair"
