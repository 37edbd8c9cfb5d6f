# hge_level scan shift mode

set mode shift
set root [expr {[info exists ::env(HGE_ROOT)] ? $::env(HGE_ROOT) : "."}]
source [file join $root constraints hge_level_common.tcl]
