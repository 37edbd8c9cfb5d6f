# Top repair after global routing

source $::env(COMMON_FLOW)/macro_pins.tcl
source $::env(TOP_FLOW)/collar_drive.tcl

# hold the collar nets and size their drivers
set collar [macro_pins::collar fakeram_256x128]
macro_pins::protect $collar
estimate_parasitics -global_routing
collar_drive::size $collar 0.26 3
# repair slew and load on the routed estimate, then place and route the changes
# The flow's own repair at this stage is left out, since its timing repair stops on a held net (ODB-0373).
repair_design_helper
global_route -start_incremental
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt
# report
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
