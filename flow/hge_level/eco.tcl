# Routed partition ECO

source $::env(SCRIPTS_DIR)/load.tcl

set phase [expr {[info exists ::env(ECO_PHASE)] ? $::env(ECO_PHASE) : "all"}]
if {$phase ni {all change route}} { utl::error FLW 1224 "ECO_PHASE is all, change or route, not $phase" }

if {$phase ne "route"} {

# Read Liberty for the three sign-off corners
# OpenSTA passes no clock edge through an ICG cell whose ENA or SE is held at 1, which test_mode does in
# shift, and the registers behind every gate would go untimed. The SEQ libraries are read from run-time
# copies without that when condition, so that those registers are timed in shift as well.
source_env_var_if_exists PLATFORM_TCL
set lib_dir $::env(OBJECTS_DIR)/eco_lib
file mkdir $lib_dir
set corners {WC TC BC}
define_corners {*}$corners
foreach corner $corners {
    foreach file $::env(${corner}_LIB_FILES) {
        if {[string match *_SEQ_* [file tail $file]]} {
            set text [exec zcat -f $file]
            regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text "" text
            set copy $lib_dir/[file tail [file rootname [string map {.gz ""} $file]]].lib
            set out [open $copy w]
            puts -nonewline $out $text
            close $out
            set file $copy
        }
        read_liberty -corner $corner $file
    }
}

set input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "5_3_fillcell.odb"}]
log_cmd read_db $::env(RESULTS_DIR)/$input
set_thread_count $::env(NUM_CORES)
source $::env(HGE_ROOT)/flow/common/macro_pins.tcl
set ::clock_tree_built 1
set block [ord::get_db_block]
set db [ord::get_db]

# Match the names of the parasitics
# Under a kept module the tree builder escapes the slashes in its names, and the extracted parasitics use
# the plain form. The names are put back before the database is written.
set renamed {}
foreach object [concat [$block getInsts] [$block getNets]] {
    if {[regsub -all {\\/} [$object getName] / plain]} {
        lappend renamed [list $object [$object getName]]
        $object rename $plain
    }
}
utl::info FLW 1230 "[llength $renamed] names with escaped slashes matched to the parasitics"

# Read the sign-off parasitics
# They must be extracted from this database's routing. A loaded net without parasitics stops the run,
# which catches a file of another netlist, but not one extracted from a later routing of this netlist.
set spef_dir $::env(ECO_SPEF_DIR)
proc read_parasitics {} {
    foreach {corner name} {WC SS TC TT BC FF} {
        set file $::spef_dir/$name.spef
        if {![file exists $file]} { utl::error FLW 1201 "no parasitics at $file" }
        sta::set_path_divider [lindex [exec grep -m1 DIVIDER $file] 1]
        read_spef -corner $corner $file
        sta::set_path_divider /
    }
}
read_parasitics

# Check the annotation
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated 0
suppress_message STA 101
suppress_message STA 361
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    set net [expr {$pin eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $pin]}]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
        incr unannotated
    }
}
unsuppress_message STA 101
unsuppress_message STA 361
if {$unannotated} {
    utl::error FLW 1202 "$unannotated loaded nets have no parasitics in $spef_dir: they were not extracted from this routing"
}

# Constraints by mode
# Shift reads the shift SDC over the functional one, so the functional hold of scan_en is taken off first.
# The parasitics are read again after the first SDC, because a load set after the arrival search is timed
# wrongly until they are.
set sdc_dir $::env(HGE_ROOT)/constraints
proc use_mode {mode} {
    if {$mode eq "shift"} { catch {unset_case_analysis [get_ports scan_en]} }
    source $::sdc_dir/hge_level_$mode.sdc
    set_propagated_clock [all_clocks]
    if {![info exists ::modes_read]} {
        read_parasitics
        set ::modes_read 1
    }
    set ::mode $mode
}

# Timing helpers
proc worst {side corner} {
    set ends [sta::find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} { return 1e6 }
    return [expr {[[lindex $ends 0] slack] * 1e12}]
}
proc report_state {label} {
    set line "$label ($::mode):"
    foreach corner $::corners {
        append line [format " %s setup %.1f hold %.1f ps;" $corner [worst max $corner] [worst min $corner]]
    }
    utl::info FLW 1203 $line
}
proc pin_slack {pin side} {
    set slack 1e6
    foreach corner $::corners {
        set ends [sta::find_timing_paths -path_delay $side -scenes $corner -to $pin -group_path_count 1 -endpoint_path_count 1]
        if {[llength $ends]} { set slack [expr {min($slack, [[lindex $ends 0] slack] * 1e12)}] }
    }
    return $slack
}
proc db_iterm {pin} {
    set inst [sta::sta_to_db_inst [$pin instance]]
    return [$inst findITerm [$pin port_name]]
}
proc lib_cell {name} { lindex [get_lib_cells */$name] 0 }

# Estimate the nets that a change splits
# A net loses its extracted parasitics when its pins change, and unannotated it would be timed without
# wire. Such nets, new ones included, get placement estimates instead, until they are routed and
# extracted; every other net keeps the extraction.
proc estimate_nets {nets} {
    if {![info exists ::estimating]} {
        source $::env(PLATFORM_DIR)/setRC.tcl
        est::set_parasitics_src placement
        set ::estimating 1
    }
    foreach net $nets {
        set sta_net [get_nets -quiet [$net getName]]
        if {$sta_net ne ""} { est::estimate_parasitic_net $sta_net }
    }
}
proc usable {name} {
    foreach pattern $::env(DONT_USE_CELLS) { if {[string match $pattern $name]} { return 0 } }
    return [expr {[$::db findMaster $name] ne "NULL"}]
}

# The same cell at a lower threshold voltage: RVT, then LVT, then SLVT.
proc faster_vt {name} {
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $name -> stem vt]} { return "" }
    set next [dict get {R L L SL SL {}} $vt]
    if {$next eq "" || ![usable $stem$next]} { return "" }
    return $stem$next
}

# Snapshot placement and connections
set placed_before [dict create]
foreach inst [$block getInsts] {
    dict set placed_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc pin_names {net} {
    lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}
set pins_before [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} { dict set pins_before [$net getName] [pin_names $net] }
}

# Check the macro pin rules before any change
set collar [macro_pins::collar fakeram_256x64]
if {[llength [dict get $collar faults]]} {
    utl::error FLW 1205 "one-cell rule broken before the ECO: [lrange [dict get $collar faults] 0 4]"
}
set read_nets {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend read_nets [$iterm getNet] }
    }
}

use_mode func
report_state "routed database"

# Setup: lower threshold voltage on the failing paths
# Each endpoint under the goal at WC has the cells of its worst path tried one step faster, slowest output
# edge first. A swap stays where it gains slack at the endpoint and leaves the cell's pins with hold slack
# above the margin at every corner, or above what they had. Cells of another threshold have the same
# layout, so their nets keep their wires, and the swaps are made before the incremental route starts.
set setup_goal 8.0
set hold_margin 10.0
set vt_swaps 0
set ends [lmap end [sta::find_timing_paths -path_delay max -scenes WC -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $setup_goal] { $end pin }]
utl::info FLW 1206 "setup: [llength $ends] endpoints under $setup_goal ps at WC"
set tried [dict create]
foreach end_pin $ends {
    set end_name [get_full_name $end_pin]
    for {set pass 0} {$pass < 16} {incr pass} {
        set before [pin_slack $end_pin max]
        if {$before >= $setup_goal} break
        set path [[lindex [sta::find_timing_paths -path_delay max -scenes WC -to $end_pin -group_path_count 1] 0] path]
        set candidates {}
        foreach pin [$path pins] {
            if {[sta::pin_direction $pin] ne "output" || [$pin is_top_level_port]} continue
            set inst [sta::sta_to_db_inst [$pin instance]]
            if {[dict exists $tried [$inst getName]]} continue
            set faster [faster_vt [[$inst getMaster] getName]]
            if {$faster eq "" || [string match ICG* $faster]} continue
            if {[catch {get_property $pin slew_max} slew]} { set slew 0.0 }
            lappend candidates [list $slew $pin $faster]
        }
        set changed 0
        foreach candidate [lsort -real -decreasing -index 0 $candidates] {
            lassign $candidate - pin faster
            set inst [sta::sta_to_db_inst [$pin instance]]
            set name [$inst getName]
            set old [[$inst getMaster] getName]
            dict set tried $name 1
            set floor {}
            foreach input [get_pins -of_objects [$pin instance]] {
                if {[sta::pin_direction $input] eq "input"} { lappend floor [list $input [pin_slack $input min]] }
            }
            replace_cell [$pin instance] [lib_cell $faster]
            set keep [expr {[pin_slack $end_pin max] > $before + 0.05}]
            foreach entry $floor {
                lassign $entry input was
                if {[pin_slack $input min] < min($hold_margin, $was)} { set keep 0 }
            }
            if {!$keep} {
                replace_cell [$pin instance] [lib_cell $old]
                continue
            }
            incr vt_swaps
            dict unset tried $name
            utl::info FLW 1207 [format "setup: %s %s to %s, %s %.1f to %.1f ps" $name $old $faster \
                $end_name $before [pin_slack $end_pin max]]
            set changed 1
            break
        }
        if {!$changed} break
    }
}
report_state "after threshold swaps"
report_checks -path_delay max -scenes WC -group_path_count 5 -format end

# Start the incremental route
log_cmd remove_fillers
log_cmd global_route -start_incremental

# Put delay cells ahead of hold endpoints
# A miss on a path from an input port is mended at the port: a delay chain goes between the port and its
# loads, beside those loads, so that the buffer tree behind it (scan_en's reaches some 6,000 pins) keeps
# its extracted wires and every pin behind the port gains alike. Other pins under the trigger at any
# corner, grouped by net, take a chain of their own beside them. Each chain is lengthened, a cell at a
# time and up to three cells, until its pins clear the goal at every corner while keeping the setup
# floor. Bank pins and read data take no cell, because of the macro pin rules.
# The port budgets count from one reference register for all three corners here, where sign-off picks
# one for each corner: sign-off read the port paths of R7 3 to 4 ps worse at every corner, which the
# margin of the goal over the trigger covers.
set hold_trigger 8.0
set hold_goal 12.0
set setup_floor 50.0
set delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set pads 0
proc group_slack {pins side} {
    set slack 1e6
    foreach pin $pins { set slack [expr {min($slack, [pin_slack $pin $side])}] }
    return $slack
}
proc port_setup {port} {
    set slack 1e6
    foreach corner $::corners {
        set ends [sta::find_timing_paths -path_delay max -scenes $corner -from $port -group_path_count 1 -endpoint_path_count 1]
        if {[llength $ends]} { set slack [expr {min($slack, [[lindex $ends 0] slack] * 1e12)}] }
    }
    return $slack
}
proc centre {iterms} {
    set x 0
    set y 0
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] ix iy
        incr x $ix
        incr y $iy
    }
    set scale [expr {double([llength $iterms]) * [$::block getDbUnitsPerMicron]}]
    return [list [expr {$x / $scale}] [expr {$y / $scale}]]
}
# The input port that drives a net through buffers alone, or nothing.
proc port_behind {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver [macro_pins::driver $net]
        if {$driver eq "" || ![macro_pins::is_buffer $driver]} { return "" }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}
proc sta_pin {iterm} { sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }

# Build a chain ahead of loads until pins clear the goal, with setup judged by the command given.
proc pad_chain {label loads pins location setup} {
    global block pads hold_goal setup_floor delay_cells
    set was [group_slack $pins min]
    set chain {}
    set fixed 0
    while {!$fixed && [llength $chain] < 3} {
        set name eco_hold_[incr pads]
        if {[llength $chain]} { set loads [list [get_pins [lindex $chain end]/A]] }
        set source [[db_iterm [lindex $loads 0]] getNet]
        set held [$source isDoNotTouch]
        $source setDoNotTouch 0
        insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins $loads -location $location \
            -buffer_name $name -net_name ${name}_net
        if {$held} { $source setDoNotTouch 1 }
        set output [[db_iterm [lindex $loads 0]] getNet]
        set cell [macro_pins::driver $output]
        estimate_nets [list $source $output]
        lappend chain [$cell getName]
        foreach master $delay_cells {
            replace_cell [$cell getName] [lib_cell $master]
            if {[{*}$setup] < $setup_floor} {
                set index [lsearch $delay_cells $master]
                if {$index > 0} { replace_cell [$cell getName] [lib_cell [lindex $delay_cells [expr {$index - 1}]]] }
                set fixed 1
                break
            }
            if {[group_slack $pins min] >= $hold_goal} {
                set fixed 1
                break
            }
        }
    }
    set masters [lmap name $chain { [[$block findInst $name] getMaster] getName }]
    utl::info FLW 1208 [format "hold (%s): %d pins, %.1f to %.1f ps, setup %.1f ps, through %s" $label \
        [llength $pins] $was [group_slack $pins min] [{*}$setup] [join $masters " and "]]
}

proc pad_hold {label} {
    for {set round 1} {$round <= 3} {incr round} {
        if {![pad_hold_round "$label, round $round"]} break
    }
}
proc pad_hold_round {label} {
    global block hold_trigger read_nets
    set groups [dict create]
    set ports [dict create]
    foreach corner $::corners {
        foreach end [sta::find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 \
            -endpoint_path_count 1 -slack_max $hold_trigger] {
            set pin [$end pin]
            if {[$pin is_top_level_port]} continue
            set iterm [db_iterm $pin]
            set port [port_behind [$iterm getNet]]
            if {$port ne ""} {
                dict set ports $port [get_full_name $pin] $pin
                continue
            }
            if {[[[$iterm getInst] getMaster] isBlock]} {
                utl::warn FLW 1231 "hold: bank pin [get_full_name $pin] left alone"
                continue
            }
            set net [$iterm getNet]
            if {$net in $read_nets} {
                utl::warn FLW 1232 "hold: read data pin [get_full_name $pin] left alone"
                continue
            }
            dict set groups [$net getName] [get_full_name $pin] $pin
        }
    }
    utl::info FLW 1233 "hold ($label): [dict size $ports] ports and [dict size $groups] nets with pins under $hold_trigger ps"
    dict for {port_name members} $ports {
        set net [[$block findBTerm $port_name] getNet]
        set iterms [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
        set loads [lmap iterm $iterms { sta_pin $iterm }]
        pad_chain "$label, port $port_name" $loads [dict values $members] [centre $iterms] \
            [list port_setup [get_ports $port_name]]
    }
    dict for {net_name members} $groups {
        set pins [dict values $members]
        pad_chain "$label, net $net_name" $pins $pins [centre [lmap pin $pins { db_iterm $pin }]] \
            [list group_slack $pins max]
    }
    return [expr {[dict size $ports] + [dict size $groups]}]
}
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]
pad_hold func

# Slew: a buffer beside the driver
# A net over the limit at any corner has its loads over the limit moved behind a buffer placed beside
# its driver, so that the buffer drives the long wire. Bank pins and read data take no cell.
set slew_buffer BUFx4f_ASAP7_75t_SL
set repeaters 0
proc slew_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -no_line_splits
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
            set pin [sta::find_pin $name]
            if {$pin ne "NULL" && $pin ni $pins} { lappend pins $pin }
        }
    }
    return $pins
}
set over [dict create]
foreach pin [slew_violators] {
    if {[$pin is_top_level_port]} continue
    set iterm [db_iterm $pin]
    set net [$iterm getNet]
    if {[[[$iterm getInst] getMaster] isBlock] || $net in $read_nets} {
        utl::warn FLW 1234 "slew: [get_full_name $pin] is a bank pin or read data, left alone"
        continue
    }
    dict lappend over [$net getName] $pin
}
dict for {net_name pins} $over {
    set net [$block findNet $net_name]
    set driver [macro_pins::driver $net]
    if {$driver eq ""} continue
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    lassign [$driver getLocation] x y
    set units [$block getDbUnitsPerMicron]
    set name eco_slew_[incr repeaters]
    insert_buffer -buffer_cell $slew_buffer -load_pins $pins -location [list [expr {double($x) / $units}] \
        [expr {double($y) / $units}]] -buffer_name $name -net_name ${name}_net
    set new_net [[db_iterm [lindex $pins 0]] getNet]
    estimate_nets [list $net $new_net]
    if {$held} { $net setDoNotTouch 1 }
    utl::info FLW 1209 [format "slew: %d loads of %s behind %s" [llength $pins] $net_name \
        [[macro_pins::driver $new_net] getName]]
}
report_state "after func repairs"
report_checks -path_delay min -scenes BC -group_path_count 3 -format end

# Shift: delay cells on the scan-enable branches
use_mode shift
report_state "shift before repairs"
pad_hold shift
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]
report_state "after shift repairs"

# Check every mode again
use_mode func
report_state "func check"
set slew_left [llength [slew_violators]]
use_mode shift
report_state "shift check"
incr slew_left [llength [slew_violators]]
if {$slew_left} { utl::warn FLW 1235 "slew: $slew_left pins still over the limit" }

# Check the macro pin rules on the changed netlist
set collar [macro_pins::collar fakeram_256x64]
if {[llength [dict get $collar faults]]} {
    utl::error FLW 1213 "one-cell rule broken by the ECO: [lrange [dict get $collar faults] 0 4]"
}
foreach net $read_nets {
    foreach load [$net getITerms] {
        set inst [$load getInst]
        if {[[$inst getMaster] isBlock] || ![$load isInputSignal]} continue
        if {![macro_pins::is_register $inst] || [[$load getMTerm] getName] ne "D"} {
            utl::error FLW 1214 "read net [$net getName] reaches [$inst getName]/[[$load getMTerm] getName]"
        }
    }
}

# Legalize new cells only
# Every other cell is locked around the legalizer and released after it.
set locked {}
set added 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isCoreAutoPlaceable] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {![dict exists $placed_before [$inst getName]]} {
        incr added
        continue
    }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
log_cmd detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# Drop the wires of every changed net
set dirty [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed_before $name]} {
        lassign [dict get $placed_before $name] master location orient
        if {$location eq [$inst getLocation] && $orient eq [$inst getOrient]} continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set dirty [$net getName] $net }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [pin_names $net]} {
        dict set dirty $name $net
    }
}
set unwired 0
dict for {name net} $dirty {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr unwired
    }
}
utl::info FLW 1211 "ECO: $vt_swaps threshold swaps, $pads delay cells, $repeaters slew buffers, $added cells added,\
 [dict size $dirty] nets to route, $unwired wires dropped"

log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

foreach entry $renamed {
    lassign $entry object name
    $object rename $name
}

if {$phase eq "change"} {
    log_cmd write_db $::env(RESULTS_DIR)/5_4_eco_placed.odb
    utl::info FLW 1217 "ECO_PHASE change: stopped before the detailed route"
    exit
}
}

if {$phase eq "route"} {
    log_cmd read_db $::env(RESULTS_DIR)/5_4_eco_placed.odb
    set_thread_count $::env(NUM_CORES)
    set block [ord::get_db_block]
}

# Route the changed nets
# The database keeps the first global route's guides of every net, and the router takes every net that
# has guides for its own, so it would route the whole block again. The guides of the nets that kept
# their wires are cleared, so that only the changed nets are routed.
#
# A net without guides is fixed for the router, so the wires of such nets beside a new cell could not
# move, and spacing violations to the new pins on M1 and M2 stayed. The nets whose guides on M1 to
# M3 come within ECO_RIPUP_UM of a pin of a changed net therefore lose their wires and keep their guides.
# So do the clock nets: without guides, the router checks their wires against the rails under their
# non-default rule and reports spacing violations that it then cannot mend.
set units [$block getDbUnitsPerMicron]
set ripup [expr {[info exists ::env(ECO_RIPUP_UM)] ? $::env(ECO_RIPUP_UM) : 2.0}]
set margin [expr {round($ripup * $units)}]
set ::bin [expr {5 * $units}]
set ::windows [dict create]
set guided 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL" || ![llength [$net getGuides]]} continue
    incr guided
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        set window [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
        lassign $window x0 y0 x1 y1
        for {set bx [expr {$x0 / $::bin}]} {$bx <= $x1 / $::bin} {incr bx} {
            for {set by [expr {$y0 / $::bin}]} {$by <= $y1 / $::bin} {incr by} {
                dict lappend ::windows $bx,$by $window
            }
        }
    }
}
proc near_change {net} {
    foreach guide [$net getGuides] {
        if {[[$guide getLayer] getRoutingLevel] > 3} continue
        set box [$guide getBox]
        set gx0 [$box xMin]
        set gy0 [$box yMin]
        set gx1 [$box xMax]
        set gy1 [$box yMax]
        for {set bx [expr {$gx0 / $::bin}]} {$bx <= $gx1 / $::bin} {incr bx} {
            for {set by [expr {$gy0 / $::bin}]} {$by <= $gy1 / $::bin} {incr by} {
                if {![dict exists $::windows $bx,$by]} continue
                foreach window [dict get $::windows $bx,$by] {
                    lassign $window x0 y0 x1 y1
                    if {$gx0 < $x1 && $gx1 > $x0 && $gy0 < $y1 && $gy1 > $y0} { return 1 }
                }
            }
        }
    }
    return 0
}
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    if {[$net getNonDefaultRule] ne "NULL" || [near_change $net]} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    } else {
        $net clearGuides
    }
}
utl::info FLW 1236 "route: $guided nets with guides and no wires, $rerouted neighbouring nets routed again"
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_eco.log]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
set end_iter [expr {[info exists ::env(ECO_END_ITER)] ? $::env(ECO_END_ITER) : 30}]
lappend route_args -droute_end_iter $end_iter -drc_report_iter_step 1 -verbose 1
log_cmd detailed_route {*}$route_args
set violations [drt::detailed_route_num_drvs]
if {$violations || ![design_is_routed]} {
    log_cmd write_db $::env(RESULTS_DIR)/5_4_eco_failed.odb
    if {$violations} { utl::error FLW 1219 "detailed route left $violations violations" }
    utl::error FLW 1220 "the ECO left unrouted nets"
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

# Fill and connect
log_cmd filler_placement $::env(FILL_CELLS)
check_placement
global_connect

log_cmd write_db $::env(RESULTS_DIR)/5_4_eco.odb
