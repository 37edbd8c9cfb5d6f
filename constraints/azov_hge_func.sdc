# Azov-HGE functional mode

set clk_period 1000
set reg_period 5000
set scan_enable 0
set root [expr {[info exists ::env(HGE_ROOT)] ? $::env(HGE_ROOT) : "."}]
source [file join $root constraints azov_hge_common.tcl]
