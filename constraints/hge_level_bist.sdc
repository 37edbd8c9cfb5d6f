# hge_level memory BIST mode

set mode bist
set root [expr {[info exists ::env(HGE_ROOT)] ? $::env(HGE_ROOT) : "."}]
source [file join $root constraints hge_level_common.tcl]
