# Bank clocks and timing repair

global bank_clock_nets
source $::env(HGE_ROOT)/flow/common/macro_pins.tcl

# hang each bank on the register tree
# A bank is clocked one buffer ahead of its own registers: its pin goes on the input net of the clock
# buffer that drives most of its collar registers, counting a gated register at its clock gate. The lead
# is the hold margin of the bank pins, whose nets take no hold buffer.
set collar [macro_pins::collar fakeram_256x64]
set block [ord::get_db_block]
foreach entry $bank_clock_nets {
    lassign $entry bank root
    set leaves [dict create]
    foreach name [dict get $collar owners [$bank getName]] {
        set net [[[$block findInst $name] findITerm CLK] getNet]
        set gate [macro_pins::driver $net]
        if {$gate ne "" && [string match ICG* [[$gate getMaster] getName]]} { set net [[$gate findITerm CLK] getNet] }
        dict incr leaves [$net getName]
    }
    set leaf [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaves] 0]
    set net $root
    if {$leaf ne ""} {
        set buffer [macro_pins::driver [$block findNet $leaf]]
        if {$buffer ne "" && [$buffer findITerm A] ne "NULL"} { set net [[$buffer findITerm A] getNet] }
    }
    [$bank findITerm clk] connect $net
    utl::info FLW 931 "[$bank getName] clocked from [$net getName]"
}

# budgets against the built tree
set ::clock_tree_built 1
source $::env(HGE_ROOT)/constraints/hge_level_func.sdc
set_wire_rc -clock -layer M5
log_cmd estimate_parasitics -placement

# repair and legalize
# repair_timing stops on a held net whenever a move would reconnect it (ODB-0373), and every collar register
# also drives a scan input. The collar nets are therefore released for repair, any buffer that repair puts
# between a collar register and its bank pin is removed again, and the nets are held once more.
macro_pins::release $collar
repair_timing_helper -setup
repair_timing_helper -hold
macro_pins::strip fakeram_256x64
macro_pins::protect [macro_pins::collar fakeram_256x64]
detailed_placement
check_placement -verbose
log_cmd estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
