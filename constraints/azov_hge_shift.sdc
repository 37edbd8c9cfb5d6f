# Azov-HGE scan shift mode

set clk_period 10000
set reg_period 10000
set scan_enable 1
set root [expr {[info exists ::env(HGE_ROOT)] ? $::env(HGE_ROOT) : "."}]
source [file join $root constraints azov_hge_common.tcl]
