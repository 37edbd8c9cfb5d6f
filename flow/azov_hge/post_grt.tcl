# Top repair after global routing

source $::env(COMMON_FLOW)/macro_pins.tcl
source $::env(TOP_FLOW)/collar_drive.tcl

# size the collar drivers on the routed estimate, then place and route the swapped cells
# Net repair runs at the tree stage instead: here it stops on inconsistent parasitics (EST-0104).
set collar [macro_pins::collar fakeram_256x128]
macro_pins::protect $collar
estimate_parasitics -global_routing
global_route -start_incremental
collar_drive::size $collar 0.26 3
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_collar_drive.rpt

# report
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
