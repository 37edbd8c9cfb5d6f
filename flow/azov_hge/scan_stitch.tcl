# Azov-HGE top scan stitching

source $::env(COMMON_FLOW)/scan.tcl

# Give the core domain every top chain but the last, which holds the clk_reg flops.
set block [ord::get_db_block]
set chains [llength [lsearch -all [lmap term [$block getBTerms] {$term getName}] {scan_in\[*}]]
set partition_master [[ord::get_db] findMaster hge_level]
set partition_chains [expr {8 * [llength [lsearch -all [lmap mterm [$partition_master getMTerms] {$mterm getName}] {scan_in\[*}]]}]
set core_chains {}
for {set chain $partition_chains} {$chain < $chains - 1} {incr chain} {
  lappend core_chains [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
}
set register_chain [expr {$chains - 1}]
set domains [dict create clk $core_chains clk_reg [list [list "scan_in\[$register_chain\]" "scan_out\[$register_chain\]"]]]

# stitch by location, no chain ending on a synchronizer's first stage
scan::stitch $domains 350 {*meta*}
