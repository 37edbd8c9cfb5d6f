# Scan chains by location

source $::env(HGE_ROOT)/flow/common/scan.tcl

# chain ports from the netlist
set block [ord::get_db_block]
set chains {}
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
    lappend chains [list "scan_in\[$index\]" "scan_out\[$index\]"]
}

# stitch the clk domain
scan::stitch [dict create clk $chains] 350

log_cmd estimate_parasitics -placement

# buffer the test pins
# repair_design leaves a net under case analysis alone, so scan_en, which now reaches every flop, and
# test_mode would keep one driver for thousands of pins. The case analysis is lifted while they are buffered.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

# a buffer at every scan port, which stitching and the enable's buffer tree leave driven directly
scan::port_buffers [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
