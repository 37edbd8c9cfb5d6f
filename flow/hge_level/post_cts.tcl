# Bank clocks and timing repair

global bank_clock_nets
source $::env(HGE_ROOT)/flow/common/macro_pins.tcl

# budgets against the built tree
set ::clock_tree_built 1
source $::env(HGE_ROOT)/constraints/hge_level_func.sdc
set_wire_rc -clock -layer M5
log_cmd estimate_parasitics -placement

# pull late clock gates up the tree
source $::env(HGE_ROOT)/flow/hge_level/clock_gates.tcl
clock_gates::hoist WC 25.0 8

# split long clock nets
# The limit is 60 um, under the top's 90, because the partition's leaves are short: R6's worst clock slew
# at TT, 114.5 ps at u_window/serve_late[7], sat on a leaf whose eight sinks spread over 77 um. Repair warns
# that a limit under 151 um adds wire delay (RSZ-0065); on the R7 trial it split ten nets with 18 buffers.
estimate_parasitics -placement
repair_clock_nets -max_wire_length 60

# The early or late rising clock arrival in ps at a pin, at one corner.
proc clock_arrival {pin corner side} {
    sta::worst_slack_cmd max
    set vertex [lindex [[get_pins $pin] vertices] 0]
    set found [::clock_arrival::edges $vertex rise $side]
    set key [list clk $corner rise]
    if {![dict exists $found $key]} { return "" }
    return [expr {[dict get $found $key] * 1e12}]
}

# Put a buffer between a clock net and some of its sinks, placed at their centre. The instance and its
# output net get different names, because a written Verilog netlist can't hold both under one.
proc insert_lag {net sinks cell name} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    set output [odb::dbNet_create $block ${name}_clk]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    set x 0
    set y 0
    foreach sink $sinks {
        $sink disconnect
        $sink connect $output
        lassign [[$sink getInst] getLocation] sink_x sink_y
        incr x $sink_x
        incr y $sink_y
    }
    $buffer setLocation [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]
    $buffer setPlacementStatus PLACED
}

# The bank's lead over its registers at the fast corner, and the groups that trail it by less than the goal.
proc bank_lead {bank registers_of goal_ps} {
    estimate_parasitics -placement
    set bank_late [clock_arrival [$bank getName]/clk BC max]
    set lead ""
    set short {}
    dict for {net names} $registers_of {
        set arrival [tcl::mathfunc::min {*}[lmap name $names {clock_arrival $name/CLK BC min}]]
        set group_lead [expr {$arrival - $bank_late}]
        if {$lead eq "" || $group_lead < $lead} { set lead $group_lead }
        if {$group_lead < $goal_ps} { lappend short $net }
    }
    return [list $lead $short $bank_late]
}

# The ungated clock nets of the tree that a bank's clock buffer may hang on, each with its driver. A net
# below a clock gate, or one that feeds a bank or a lag group, is left out.
proc ungated_tree_nets {block} {
    set found {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [macro_pins::driver $net]
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
        if {[string match bank_clock_* [$driver getName]]} continue
        set above $driver
        set gated 0
        for {set depth 0} {$depth < 64} {incr depth} {
            set up [macro_pins::driver [[$above findITerm A] getNet]]
            if {$up eq ""} break
            if {![string match BUF* [[$up getMaster] getName]]} {
                set gated 1
                break
            }
            set above $up
        }
        if {!$gated} { lappend found [list $net $driver] }
    }
    return $found
}

# clock each bank ahead of its registers
# A bank's registers are grouped by the tree net where they join the main tree: at their own clock pin, or
# at the clock pin of the gate above them. Each bank gets a clock buffer of its own beside its pin, hung on
# the nearest ungated tree net that arrives early enough for the bank to lead every group by the goal below
# at the fast corner. The buffer's own delay is taken from a first trial on the net of the group that
# arrives first (20 ps where that net comes straight from the port). Only a bank still short after six nets
# has its short groups moved down delay buffers, each group by itself and at most eight deep. The bank's own
# clock is never gated.
# The lead runs from the bank's late arrival to the registers' early one, so on a shared leaf net the
# derates alone cost about 30 ps: R6 hung the banks on their groups' leaf nets, and four lag stages of
# about 7 ps left banks 1 and 5 at -12 and +4 ps. The goal is 40 ps on placement estimates because the
# global routes took up to 18 ps of R6's leads (bank 5) and the bank pins must lead by 20 ps once routed.
# A net must promise 5 ps over the goal, for the longer wire to it, and nets that would lead by more than
# 50 ps over the goal are passed over, since the lead comes off the setup time of the bank's inputs.
set lead_ps 40.0
set drive_cell BUFx4f_ASAP7_75t_R
set delay_cell BUFx2_ASAP7_75t_R
set count 0
set index 0
set collar [macro_pins::collar fakeram_256x64]
set block [ord::get_db_block]
set tree_nets [ungated_tree_nets $block]
utl::info FLW 935 "[llength $tree_nets] ungated tree nets for the bank clocks"
estimate_parasitics -placement
foreach entry $bank_clock_nets {
    set bank [lindex $entry 0]
    set registers [dict get $collar owners [$bank getName]]
    set sinks_of [dict create]
    set registers_of [dict create]
    foreach name $registers {
        set sink [macro_pins::tree_sink [$block findInst $name]]
        set net [[$sink getNet] getName]
        # registers behind one clock gate share its clock pin
        if {![dict exists $sinks_of $net] || [lsearch -exact [dict get $sinks_of $net] $sink] < 0} {
            dict lappend sinks_of $net $sink
        }
        dict lappend registers_of $net $name
    }
    set early [dict create]
    dict for {net names} $registers_of {
        dict set early $net [tcl::mathfunc::min {*}[lmap name $names {clock_arrival $name/CLK BC min}]]
    }
    set first ""
    dict for {net arrival} $early {
        if {$first eq "" || $arrival < [dict get $early $first]} { set first $net }
    }

    # place the bank's clock buffer at its pin
    set pin [$bank findITerm clk]
    set name bank_clock_drive[incr index]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $drive_cell] $name]
    set output [odb::dbNet_create $block ${name}_clk]
    $output setSigType CLOCK
    [$buffer findITerm Y] connect $output
    $pin connect $output
    set box [$pin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED

    # time the buffer's stage on the earliest group's net
    set best [$block findNet $first]
    [$buffer findITerm A] connect $best
    lassign [bank_lead $bank $registers_of $lead_ps] lead short bank_late
    set best_lead $lead
    set earliest [expr {$bank_late + $lead}]
    set first_driver [macro_pins::driver $best]
    set stage_ps 20.0
    if {$first_driver ne "" && ![catch {clock_arrival [$first_driver getName]/Y BC max} arrival] && $arrival ne ""} {
        set stage_ps [expr {$bank_late - $arrival}]
    }
    utl::info FLW 933 [format "%s on %s: lead %.1f ps at BC, stage %.1f ps" [$bank getName] $first $lead $stage_ps]

    # try the nearest nets early enough
    set candidates {}
    foreach tree_entry $tree_nets {
        lassign $tree_entry net driver
        if {[catch {clock_arrival [$driver getName]/Y BC max} arrival] || $arrival eq ""} continue
        set predicted [expr {$earliest - $arrival - $stage_ps}]
        if {$predicted < $lead_ps + 5.0 || $predicted > $lead_ps + 50.0} continue
        lassign [$driver getLocation] x y
        lappend candidates [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $net]
    }
    set tried 0
    foreach candidate [lsort -integer -index 0 $candidates] {
        if {$best_lead >= $lead_ps || [incr tried] > 6} break
        lassign $candidate distance net
        [$buffer findITerm A] connect $net
        lassign [bank_lead $bank $registers_of $lead_ps] lead short
        utl::info FLW 933 [format "%s on %s, %.0f um from its pin: lead %.1f ps at BC" \
            [$bank getName] [$net getName] [expr {$distance / 1000.0}] $lead]
        if {$lead > $best_lead} {
            set best $net
            set best_lead $lead
        }
    }
    if {[[$buffer findITerm A] getNet] ne $best} {
        [$buffer findITerm A] connect $best
        lassign [bank_lead $bank $registers_of $lead_ps] lead short
    }

    # lag the groups still short
    set stages 0
    while {[llength $short] > 0 && $stages < 8} {
        incr stages
        foreach net $short {
            set sinks [dict get $sinks_of $net]
            insert_lag [[lindex $sinks 0] getNet] $sinks $delay_cell bank_clock_lag[incr count]
        }
        lassign [bank_lead $bank $registers_of $lead_ps] lead short
    }
    utl::info FLW 931 [format "%s clocked from %s, leading its registers by %.1f ps at BC with %d lag stages" \
        [$bank getName] [$best getName] $lead $stages]
}
global_connect
log_cmd estimate_parasitics -placement

# repair and legalize
# repair_timing stops on a held net whenever a move would reconnect it (ODB-0373), and every collar register
# also drives a scan input. The collar nets are therefore released for repair, any buffer that repair puts
# between a collar register and its bank pin is removed again, and the nets are held once more.
macro_pins::release $collar
repair_timing_helper -setup

# free the hold cells for hold repair
# Most hold misses are scan paths between neighbours on different clock branches. The platform bars the
# HB delay cells with its *xp* pattern, and buffers alone ran past 12,000 (RSZ-0060), so the RVT delay
# cells are released for this repair only.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]
repair_timing_helper -hold -max_buffer_percent 30
macro_pins::strip fakeram_256x64
macro_pins::strip_read fakeram_256x64
macro_pins::protect [macro_pins::collar fakeram_256x64]
detailed_placement
check_placement -verbose
log_cmd estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
