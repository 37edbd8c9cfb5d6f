# Routed top ECO

source $::env(SCRIPTS_DIR)/load.tcl

set phase [expr {[info exists ::env(ECO_PHASE)] ? $::env(ECO_PHASE) : "all"}]
if {$phase ni {all change route}} { utl::error FLW 1324 "ECO_PHASE is all, change or route, not $phase" }

if {$phase ne "route"} {

# Read Liberty for the three sign-off corners
# The configuration lists no typical corner, so its files are the kit's TT views with the grid bank and the
# partition's TC view. The SEQ libraries are read from run-time copies without the ICG when condition,
# because OpenSTA passes no clock edge through a gate whose ENA or SE is held at 1 (test_mode in shift).
source_env_var_if_exists PLATFORM_TCL
set typical $::env(TC_NLDM_LIB_FILES)
foreach file $::env(WC_LIB_FILES) {
    if {$file ni $::env(WC_NLDM_LIB_FILES)} { lappend typical [regsub {_WC\.lib$} $file _TC.lib] }
}
set lib_files [dict create WC $::env(WC_LIB_FILES) TC $typical BC $::env(BC_LIB_FILES)]
set lib_dir $::env(OBJECTS_DIR)/eco_lib
file mkdir $lib_dir
set corners {WC TC BC}
define_corners {*}$corners
foreach corner $corners {
    foreach file [dict get $lib_files $corner] {
        if {![file exists $file]} { utl::error FLW 1300 "no Liberty view at $file" }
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

set input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "5_route.odb"}]
log_cmd read_db $::env(RESULTS_DIR)/$input
set_thread_count $::env(NUM_CORES)
source $::env(HGE_ROOT)/flow/common/macro_pins.tcl
set ::clock_tree_built 1
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]

# Match the names of the parasitics
# The tree builder escapes the slashes in the names that it gives under a kept module, and the extracted
# parasitics use the plain form. The names are put back before the database is written.
set renamed {}
foreach object [concat [$block getInsts] [$block getNets]] {
    if {[regsub -all {\\/} [$object getName] / plain]} {
        lappend renamed [list $object [$object getName]]
        $object rename $plain
    }
}
utl::info FLW 1330 "[llength $renamed] names with escaped slashes matched to the parasitics"

# Read the sign-off parasitics
# They must be extracted from this database's routing. A loaded net without parasitics stops the run,
# which catches a file of another netlist, but not one extracted from a later routing of this netlist.
if {![info exists ::env(ECO_SPEF_DIR)]} { utl::error FLW 1304 "ECO_SPEF_DIR names no folder of parasitics" }
set spef_dir $::env(ECO_SPEF_DIR)
proc read_parasitics {} {
    foreach {corner name} {WC SS TC TT BC FF} {
        set file $::spef_dir/$name.spef
        if {![file exists $file]} { utl::error FLW 1301 "no parasitics at $file" }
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
    utl::error FLW 1302 "$unannotated loaded nets have no parasitics in $spef_dir: they were not extracted from this routing"
}

# Constraints by mode
# The flow leaves scan_en and test_mode free (HGE_SCAN_FREE), while sign-off holds them by case analysis,
# so the variable is cleared before any SDC is read. A mode first takes off the case analysis and the
# scan port exceptions of the mode before. The parasitics are read again after the first SDC, because a
# load set after the arrival search is timed wrongly until they are.
unset -nocomplain ::env(HGE_SCAN_FREE)
set sdc_dir $::env(HGE_ROOT)/constraints
set modes {func bist shift}
proc use_mode {mode} {
    if {[info exists ::mode]} {
        unset_case_analysis [get_ports {scan_en test_mode}]
        unset_path_exceptions -setup -from [get_ports scan_in*]
        unset_path_exceptions -setup -to [get_ports scan_out*]
    }
    source $::sdc_dir/azov_hge_$mode.sdc
    set_propagated_clock [all_clocks]
    if {![info exists ::modes_read]} {
        read_parasitics
        set ::modes_read 1
    }
    set ::mode $mode
}

# Timing helpers
# The search returns the worst path of each path group, and the max_delay group comes first.
proc worst {side corner} {
    set slack 1e6
    foreach end [sta::find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -endpoint_path_count 1] {
        set slack [expr {min($slack, [$end slack] * 1e12)}]
    }
    return $slack
}
proc report_state {label} {
    set line "$label ($::mode):"
    foreach corner $::corners {
        append line [format " %s setup %.1f hold %.1f ps;" $corner [worst max $corner] [worst min $corner]]
    }
    utl::info FLW 1303 $line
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
proc corner_slack {pin side corner} {
    set ends [sta::find_timing_paths -path_delay $side -scenes $corner -to $pin -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} { return 1e6 }
    return [expr {[[lindex $ends 0] slack] * 1e12}]
}
# The worst hold slack of the paths through a pin, at every corner.
proc hold_through {pin} {
    set slack 1e6
    foreach corner $::corners {
        set ends [sta::find_timing_paths -path_delay min -scenes $corner -through $pin -group_path_count 1 -endpoint_path_count 1]
        if {[llength $ends]} { set slack [expr {min($slack, [[lindex $ends 0] slack] * 1e12)}] }
    }
    return $slack
}
proc sta_pin {iterm} { sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
proc location {inst} {
    lassign [$inst getLocation] x y
    return [list [expr {double($x) / $::units}] [expr {double($y) / $::units}]]
}
proc centre {iterms} {
    set x 0
    set y 0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] - ix iy
        set x [expr {$x + $ix}]
        set y [expr {$y + $iy}]
    }
    set scale [expr {double([llength $iterms]) * $::units}]
    return [list [expr {$x / $scale}] [expr {$y / $scale}]]
}

# Estimate the nets that a change splits
# A net loses its extracted parasitics when its pins change, and unannotated it would be timed without
# wire. Such nets, new ones included, get placement estimates instead, until they are routed and
# extracted. Every other net keeps the extraction.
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

# Cell variants
proc usable {name} {
    foreach pattern $::env(DONT_USE_CELLS) { if {[string match $pattern $name]} { return 0 } }
    return [expr {[$::db findMaster $name] ne "NULL"}]
}

# The same cell at a lower threshold voltage: RVT, then LVT, then SLVT. A delay cell that hold repair
# placed may change its threshold, although the HB cells are barred from new use.
proc faster_vt {name} {
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $name -> stem vt]} { return "" }
    set next [dict get {R L L SL SL {}} $vt]
    if {$next eq "" || [$::db findMaster $stem$next] eq "NULL"} { return "" }
    if {![usable $stem$next] && [usable $name]} { return "" }
    return $stem$next
}

# The next drive strength of the same function and threshold, with the same pins.
proc larger_size {name} {
    if {![regexp {^([A-Z][A-Z0-9]*?)x(p?)([0-9]+)(f?)_(ASAP7_75t_(?:R|L|SL))$} $name -> stem point size - suffix]} {
        return ""
    }
    set strength [expr {$point eq "p" ? double("0.$size") : double($size)}]
    set pins [lsort [lmap mterm [[$::db findMaster $name] getMTerms] { $mterm getName }]]
    set best ""
    foreach lib [$::db getLibs] {
        foreach master [$lib getMasters] {
            set other [$master getName]
            if {![regexp "^${stem}x(p?)(\[0-9\]+)f?_$suffix\$" $other -> point size]} continue
            set value [expr {$point eq "p" ? double("0.$size") : double($size)}]
            if {$value <= $strength || ![usable $other]} continue
            if {[lsort [lmap mterm [$master getMTerms] { $mterm getName }]] ne $pins} continue
            if {$best eq "" || $value < $best_value} {
                set best $other
                set best_value $value
            }
        }
    }
    return $best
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
set resized [dict create]

# Check the macro pin rules before any change
set grid_macro fakeram_256x128
set collar [macro_pins::collar $grid_macro]
if {[llength [dict get $collar faults]]} {
    utl::error FLW 1305 "one-cell rule broken before the ECO: [lrange [dict get $collar faults] 0 4]"
}
utl::info FLW 1331 "one-cell rule holds at [llength [dict get $collar registers]] collar registers"
set read_nets {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $grid_macro} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend read_nets [$iterm getNet] }
    }
}
proc is_grid_pin {iterm} { expr {[[[$iterm getInst] getMaster] getName] eq $::grid_macro} }

# Measure the clock lead of each grid bank
# A bank's clock pin must arrive at least 20 ps ahead of every register that drives its inputs, at BC.
set bank_lead_floor 20.0
proc bank_leads {} {
    sta::worst_slack_cmd max
    set leads [dict create]
    dict for {bank registers} [dict get $::collar owners] {
        set bank_pin [sta::find_pin $bank/clk]
        set bank_at [dict get [::clock_arrival::at_vertex [lindex [$bank_pin vertices] 0] rise] clk BC]
        set lead 1e6
        foreach register [lsort -unique $registers] {
            set pin [sta::find_pin $register/CLK]
            set at [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk BC]
            set lead [expr {min($lead, ($at - $bank_at) * 1e12)}]
        }
        dict set leads $bank $lead
    }
    return $leads
}
proc report_leads {label} {
    set leads [bank_leads]
    set worst [tcl::mathfunc::min {*}[dict values $leads]]
    utl::info FLW 1332 [format "bank clock lead (%s): worst %.1f ps over %d banks" $label $worst [dict size $leads]]
    return $leads
}

# Report every mode
foreach mode $modes {
    use_mode $mode
    report_state "routed database"
}
use_mode func
set leads_before [report_leads "routed database"]

# Start the incremental route
log_cmd remove_fillers
log_cmd global_route -start_incremental

# Clock slew: split the leaf nets
# Register clock pins over the goal at any corner are moved, by leaf net, behind a buffer of the leaf
# driver's master at the centre of those pins, which takes the long wire off them. The goal leaves a
# margin under the 60 ps that sign-off allows at TT, because the slews here are the worst of all corners.
set clock_slew_goal 55.0
set clock_buffers 0
proc clock_pin_slew {pin} {
    set vertex [lindex [$pin vertices] 0]
    return [expr {max([$vertex slew rise max], [$vertex slew fall max]) * 1e12}]
}
proc fast_clock_pins {} {
    set found [dict create]
    foreach pin [sta::all_registers -clock_pins] {
        set iterm [db_iterm $pin]
        if {[[[$iterm getInst] getMaster] isBlock] || [$iterm getNet] eq "NULL"} continue
        if {[clock_pin_slew $pin] > $::clock_slew_goal} { dict lappend found [[$iterm getNet] getName] $pin }
    }
    return $found
}
proc clock_buffer {net loads location} {
    global block clock_buffers clocked
    foreach pin $loads {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[macro_pins::is_register $inst]} { lappend clocked $inst }
    }
    set driver [macro_pins::driver $net]
    set name eco_clock_[incr clock_buffers]
    insert_buffer -buffer_cell [[$driver getMaster] getName] -load_pins $loads -location $location \
        -buffer_name $name -net_name ${name}_net
    set output [[db_iterm [lindex $loads 0]] getNet]
    estimate_nets [list $net $output]
    return $name
}
# The worst slack, at any corner, of the paths into and out of the registers behind new clock buffers.
proc report_clocked {label} {
    set inputs {}
    set clocks {}
    foreach inst $::clocked {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            if {[[$iterm getMTerm] getName] eq "CLK"} {
                lappend clocks [sta_pin $iterm]
            } else {
                lappend inputs [sta_pin $iterm]
            }
        }
    }
    set line "registers behind clock buffers ($label, [llength $::clocked]):"
    foreach {side word} {max setup min hold} {
        set into 1e6
        set from 1e6
        foreach corner $::corners {
            foreach end [sta::find_timing_paths -path_delay $side -scenes $corner -to $inputs -group_path_count 1 -endpoint_path_count 1] {
                set into [expr {min($into, [$end slack] * 1e12)}]
            }
            foreach end [sta::find_timing_paths -path_delay $side -scenes $corner -from $clocks -group_path_count 1 -endpoint_path_count 1] {
                set from [expr {min($from, [$end slack] * 1e12)}]
            }
        }
        append line [format " %s into %.1f from %.1f ps;" $word $into $from]
    }
    utl::info FLW 1339 $line
}
set clocked {}
set sharp 0
dict for {net_name pins} [fast_clock_pins] {
    set net [$block findNet $net_name]
    set was [tcl::mathfunc::max {*}[lmap pin $pins { clock_pin_slew $pin }]]
    set name [clock_buffer $net $pins [centre [lmap pin $pins { db_iterm $pin }]]]
    set now [tcl::mathfunc::max {*}[lmap pin $pins { clock_pin_slew $pin }]]
    utl::info FLW 1333 [format "clock slew: %d pins of %s behind %s, %.1f to %.1f ps" [llength $pins] $net_name $name $was $now]
    incr sharp [llength $pins]
}
utl::info FLW 1334 "clock slew: $sharp register clock pins were over $clock_slew_goal ps"

# Port registers near the mean clock arrival
# Sign-off holds the registers on port paths to 5% of the period (50 ps) from the mean arrival of the
# clock's registers, at every corner. A leaf net with a port register early by more than the goal gets a
# buffer of its driver's master beside the driver, which delays every register of the leaf alike (some
# 24 ps at WC). A late register can't be mended this way and is reported.
set skew_goal 40.0
proc port_registers {} {
    set found [dict create]
    foreach end [sta::find_timing_paths -path_delay max -from [all_inputs -no_clocks] -group_path_count 100000 -endpoint_path_count 1] {
        if {![$end is_path_delay] && ([$end is_check] || [$end is_latch_check])} { dict set found [[$end target_clk_path] pin] 1 }
    }
    set outputs {}
    foreach end [sta::find_timing_paths -path_delay max -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1] {
        if {[$end is_output_delay]} { lappend outputs [$end pin] }
    }
    foreach pin [get_fanin -to $outputs -flat -startpoints_only] { dict set found $pin 1 }
    return [dict keys $found]
}
# {pin {corner ps}}: each port register's clock arrival less the mean arrival of clk.
proc port_offsets {registers} {
    lassign [::clock_arrival::measure clk] name arrivals means
    set offsets [dict create]
    foreach pin $registers {
        if {![dict exists $arrivals $pin]} continue
        dict for {corner time} [dict get $arrivals $pin] {
            dict set offsets $pin $corner [expr {($time - [dict get $means $corner]) * 1e12}]
        }
    }
    return $offsets
}
proc report_skew {label offsets} {
    set worst 0.0
    set where ""
    dict for {pin by_corner} $offsets {
        dict for {corner offset} $by_corner {
            if {abs($offset) > abs($worst)} {
                set worst $offset
                set where "[get_full_name $pin] at $corner"
            }
        }
    }
    utl::info FLW 1335 [format "port skew (%s): %.1f ps, %s, over %d port registers" $label $worst $where [dict size $offsets]]
    return $worst
}
set port_pins [port_registers]
set offsets [port_offsets $port_pins]
report_skew "routed database" $offsets
set early [dict create]
dict for {pin by_corner} $offsets {
    set low [tcl::mathfunc::min {*}[dict values $by_corner]]
    set high [tcl::mathfunc::max {*}[dict values $by_corner]]
    if {$high > $skew_goal} {
        utl::warn FLW 1336 [format "port skew: %s is late by %.1f ps, left alone" [get_full_name $pin] $high]
    } elseif {$low < -$skew_goal} {
        dict lappend early [[[db_iterm $pin] getNet] getName] $pin
    }
}
dict for {net_name pins} $early {
    set net [$block findNet $net_name]
    set loads {}
    set to_macro 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[[$iterm getInst] getMaster] isBlock]} { set to_macro 1 }
        lappend loads [sta_pin $iterm]
    }
    if {$to_macro} {
        utl::warn FLW 1337 "port skew: leaf $net_name also clocks a macro, left alone"
        continue
    }
    set name [clock_buffer $net $loads [location [macro_pins::driver $net]]]
    utl::info FLW 1338 "port skew: [llength $loads] sinks of $net_name behind $name, [llength $pins] of them port registers"
}
set offsets [port_offsets $port_pins]
report_skew "after clock buffers" $offsets
report_leads "after clock buffers"
report_state "after clock buffers"
report_clocked "after clock buffers"

# Setup: faster cells on the failing paths
# Each endpoint under the goal at WC has the data cells of its worst path tried one threshold step faster,
# slowest output edge first, and then one drive strength larger. A change stays where it gains slack at
# the endpoint and leaves the paths through the cell with hold slack above the margin at every corner, or
# above what they had. A cell of another threshold has the same layout and keeps its wires, while a
# larger cell is legalized and its nets routed again.
set setup_goal 8.0
set hold_margin 10.0
set vt_swaps 0
set upsizes 0
proc try_change {inst master end_pin before} {
    set old [[$inst getMaster] getName]
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set output [sta_pin $iterm] }
    }
    set floor [hold_through $output]
    replace_cell [$inst getName] [lib_cell $master]
    set after [corner_slack $end_pin max WC]
    if {$after > $before + 0.05 && [hold_through $output] >= min($::hold_margin, $floor)} { return $after }
    replace_cell [$inst getName] [lib_cell $old]
    return ""
}
proc fix_setup {label} {
    global vt_swaps upsizes resized setup_goal
    set ends [lmap end [sta::find_timing_paths -path_delay max -scenes WC -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max $setup_goal] { $end pin }]
    utl::info FLW 1306 "setup ($label): [llength $ends] endpoints under $setup_goal ps at WC"
    set tried [dict create]
    foreach end_pin $ends {
        set end_name [get_full_name $end_pin]
        for {set pass 0} {$pass < 24} {incr pass} {
            set before [corner_slack $end_pin max WC]
            if {$before >= $setup_goal} break
            set path [[lindex [sta::find_timing_paths -path_delay max -scenes WC -to $end_pin -group_path_count 1] 0] path]
            set swaps {}
            set sizes {}
            foreach pin [$path pins] {
                if {[sta::pin_direction $pin] ne "output" || [$pin is_top_level_port] || [sta::is_clock $pin]} continue
                set inst [sta::sta_to_db_inst [$pin instance]]
                set master [[$inst getMaster] getName]
                if {[[$inst getMaster] isBlock] || [string match ICG* $master]} continue
                if {[catch {get_property $pin slew_max} slew]} { set slew 0.0 }
                set faster [faster_vt $master]
                if {$faster ne "" && ![dict exists $tried [$inst getName],vt]} { lappend swaps [list $slew $inst $faster vt] }
                set larger [larger_size $master]
                if {$larger ne "" && ![dict exists $tried [$inst getName],size]} { lappend sizes [list $slew $inst $larger size] }
            }
            set changed 0
            foreach candidate [concat [lsort -real -decreasing -index 0 $swaps] [lsort -real -decreasing -index 0 $sizes]] {
                lassign $candidate - inst master kind
                set name [$inst getName]
                set old [[$inst getMaster] getName]
                dict set tried $name,$kind 1
                set after [try_change $inst $master $end_pin $before]
                if {$after eq ""} continue
                if {$kind eq "vt"} {
                    incr vt_swaps
                } else {
                    incr upsizes
                    dict set resized $name 1
                }
                dict unset tried $name,vt
                dict unset tried $name,size
                utl::info FLW 1307 [format "setup: %s %s to %s, %s %.1f to %.1f ps" $name $old $master $end_name $before $after]
                set changed 1
                break
            }
            if {!$changed} break
        }
    }
    report_state "after setup ($label)"
}
fix_setup func
report_checks -path_delay max -scenes WC -group_path_count 5 -format end

# Put delay cells ahead of hold endpoints
# A miss on a path from an input port is mended at the port: a delay chain goes between the port and its
# loads, beside those loads, so that the buffer tree behind it keeps its extracted wires. Other pins under
# the trigger at any corner, grouped by net, take a chain of their own beside them. Each chain is
# lengthened, a cell at a time and up to three cells, until its pins clear the goal at every corner while
# keeping the setup floor. Partition input pins are timed through the partition's Liberty view and take
# delay cells like any other pin. Grid bank pins and read data take no cell, because of the macro pin rules.
# The port budgets count from one reference register for all three corners here, where sign-off picks one
# for each corner, and reads the port paths a few ps worse. The goal's margin over the trigger covers it.
set hold_trigger 10.0
set hold_goal 13.0
set setup_floor 20.0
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
# The input port that drives a net through buffers alone, or nothing.
proc port_behind {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver [macro_pins::driver $net]
        if {$driver eq "" || [[$driver getMaster] isBlock] || ![macro_pins::is_buffer $driver]} { return "" }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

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
    utl::info FLW 1308 [format "hold (%s): %d pins, %.1f to %.1f ps, setup %.1f ps, through %s" $label \
        [llength $pins] $was [group_slack $pins min] [{*}$setup] [join $masters " and "]]
}

# Split pins into clusters of up to eight within reach of each cluster's first pin. A net of the spine
# fans out to several partitions, and one chain at the centre of pins that far apart would hang a long
# wire on both sides of it. A delay cell with more loads drives them with a slew over the limit.
set cluster_reach 20.0
set cluster_size 8
proc clusters {pins} {
    set found {}
    foreach pin $pins {
        lassign [centre [list [db_iterm $pin]]] x y
        set index 0
        foreach cluster $found {
            lassign $cluster cx cy members
            if {abs($x - $cx) + abs($y - $cy) <= $::cluster_reach && [llength $members] < $::cluster_size} {
                lset found $index 2 [concat $members [list $pin]]
                break
            }
            incr index
        }
        if {$index == [llength $found]} { lappend found [list $x $y [list $pin]] }
    }
    return [lmap cluster $found { lindex $cluster 2 }]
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
            if {[is_grid_pin $iterm]} {
                utl::warn FLW 1340 "hold: grid bank pin [get_full_name $pin] left alone"
                continue
            }
            set net [$iterm getNet]
            if {$net in $read_nets} {
                utl::warn FLW 1341 "hold: read data pin [get_full_name $pin] left alone"
                continue
            }
            set port [port_behind $net]
            if {$port ne ""} {
                dict set ports $port [get_full_name $pin] $pin
                continue
            }
            dict set groups [$net getName] [get_full_name $pin] $pin
        }
    }
    utl::info FLW 1342 "hold ($label): [dict size $ports] ports and [dict size $groups] nets with pins under $hold_trigger ps"
    dict for {port_name members} $ports {
        set net [[$block findBTerm $port_name] getNet]
        set iterms [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
        set loads [lmap iterm $iterms { sta_pin $iterm }]
        pad_chain "$label, port $port_name" $loads [dict values $members] [centre $iterms] \
            [list port_setup [get_ports $port_name]]
    }
    dict for {net_name members} $groups {
        foreach pins [clusters [dict values $members]] {
            pad_chain "$label, net $net_name" $pins $pins [centre [lmap pin $pins { db_iterm $pin }]] \
                [list group_slack $pins max]
        }
    }
    return [expr {[dict size $ports] + [dict size $groups]}]
}
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]
pad_hold func

# Slew: a larger driver, or a buffer beside it
# A net with pins over the goal at any corner first has its driver sized up, a step at a time, while the
# paths through the driver keep their hold slack. Loads still over the goal then move behind a buffer
# beside the driver, which drives the long wire. Nets are found by the Liberty limit of 320 ps and mended
# to 10% under it, because the new wires are estimates until extracted. Grid bank pins and read data take
# no cell. A design-wide set_max_transition is avoided: it would also bind the partition input pins, whose
# view has no limit and which sign-off does not check, and flag the long scan nets into them.
set slew_limit 320.0
set slew_goal [expr {0.9 * $slew_limit}]
set slew_buffer BUFx4f_ASAP7_75t_SL
set repeaters 0
set drivers_sized 0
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
proc worst_slew {pins} {
    set slew 0.0
    foreach pin $pins { set slew [expr {max($slew, [get_property $pin slew_max])}] }
    return $slew
}
# A cell that drives a grid bank input: the one gate that the rule allows, which takes no buffer ahead.
proc feeds_grid {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal] && [is_grid_pin $load]} { return 1 }
        }
    }
    return 0
}
proc fix_slew {label} {
    global block read_nets slew_goal slew_buffer repeaters drivers_sized resized hold_margin
    set over [dict create]
    foreach pin [slew_violators] {
        if {[$pin is_top_level_port]} continue
        set iterm [db_iterm $pin]
        set net [$iterm getNet]
        if {$net in $read_nets} {
            utl::warn FLW 1343 "slew: [get_full_name $pin] is on read data, left alone"
            continue
        }
        if {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {[$load isInputSignal]} { dict set over [$net getName] [get_full_name [sta_pin $load]] [sta_pin $load] }
            }
        } else {
            dict set over [$net getName] [get_full_name $pin] $pin
        }
    }
    dict for {net_name members} $over {
        set net [$block findNet $net_name]
        set pins [dict values $members]
        set was [worst_slew $pins]
        set driver [macro_pins::driver $net]
        set how ""
        if {$driver ne "" && ![[$driver getMaster] isBlock]} {
            set output [sta_pin [lindex [lmap iterm [$driver getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }] 0]]
            while {[worst_slew $pins] > $slew_goal} {
                set old [[$driver getMaster] getName]
                set larger [larger_size $old]
                if {$larger eq "" || [string match ICG* $old]} break
                set floor [hold_through $output]
                replace_cell [$driver getName] [lib_cell $larger]
                if {[hold_through $output] < min($hold_margin, $floor)} {
                    replace_cell [$driver getName] [lib_cell $old]
                    break
                }
                dict set resized [$driver getName] 1
                incr drivers_sized
                set how "[$driver getName] to $larger"
            }
        }
        set loads {}
        set blocked 0
        foreach pin $pins {
            set iterm [db_iterm $pin]
            set high [expr {[get_property $pin slew_max] > $slew_goal}]
            if {[is_grid_pin $iterm] || [feeds_grid [$iterm getInst]]} {
                if {$high} { set blocked 1 }
            } elseif {$high} {
                lappend loads $pin
            }
        }
        # Move every other load behind the buffer where a pin over the goal may take none, so that the
        # driver is left with less wire.
        if {$blocked} {
            set loads {}
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal] || [is_grid_pin $iterm] || [feeds_grid [$iterm getInst]]} continue
                lappend loads [sta_pin $iterm]
            }
        }
        if {[llength $loads]} {
            # Place the buffer at the driver pin, which for a partition output lies far from the block's origin.
            set driver_iterm [lindex [lmap iterm [$net getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }] 0]
            if {$driver_iterm eq ""} {
                set location [centre [lmap pin $loads { db_iterm $pin }]]
            } else {
                set location [centre [list $driver_iterm]]
            }
            set held [$net isDoNotTouch]
            $net setDoNotTouch 0
            set name eco_slew_[incr repeaters]
            insert_buffer -buffer_cell $slew_buffer -load_pins $loads -location $location -buffer_name $name -net_name ${name}_net
            set new_net [[db_iterm [lindex $loads 0]] getNet]
            estimate_nets [list $net $new_net]
            if {$held} { $net setDoNotTouch 1 }
            append how [expr {$how eq "" ? "" : ", "}] "[llength $loads] loads behind $name"
        }
        utl::info FLW 1309 [format "slew: %s %.1f to %.1f ps, %s" $net_name $was [worst_slew $pins] \
            [expr {$how eq "" ? "nothing to change" : $how}]]
    }
    report_state "after slew repair ($label)"
}
fix_slew func

# Legalize new and resized cells only
# Every other cell is locked around the legalizer and released after it. The cells are placed at the
# pins that they serve, which for a partition pin lies off the rows, and the legal place can be tens of
# microns away. The nets of new cells and of moved ones are therefore estimated again from the legal places.
proc legalize {label} {
    global block placed_before resized
    set locked {}
    set free {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isCoreAutoPlaceable] || [$inst getPlacementStatus] ne "PLACED"} continue
        set name [$inst getName]
        if {![dict exists $placed_before $name] || [dict exists $resized $name]} {
            lappend free $inst
            continue
        }
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    log_cmd detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement -verbose
    set nets [dict create]
    foreach inst $free {
        set name [$inst getName]
        if {[dict exists $placed_before $name] && [lindex [dict get $placed_before $name] 1] eq [$inst getLocation]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
        }
    }
    estimate_nets [dict values $nets]
    report_state "after legalizing ($label)"
    return [llength $free]
}
legalize func

# Setup and hold once more on the changed netlist
fix_setup "func, second pass"
pad_hold "func, second pass"
fix_slew "func, second pass"

# Shift: delay cells on the shift paths
use_mode shift
report_state "shift before repairs"
pad_hold shift
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]
legalize shift

# Repair slew again on the legal places
# A larger cell can move by some microns, and its nets are estimated again from the new place.
fix_slew "legal places"
legalize "after slew repair"

# Check every mode again
set slew_left 0
foreach mode $modes {
    use_mode $mode
    report_state "after ECO"
    report_clocked "after ECO, $mode"
    incr slew_left [llength [slew_violators]]
}
if {$slew_left} {
    utl::warn FLW 1310 "slew: $slew_left pins still over the limit, such as [lmap pin [lrange [slew_violators] 0 4] { get_full_name $pin }]"
}
set sharp_left [dict size [fast_clock_pins]]
utl::info FLW 1311 "clock slew: $sharp_left leaf nets with register clock pins over $clock_slew_goal ps"
set skew_after [report_skew "after ECO" [port_offsets $port_pins]]
if {abs($skew_after) > 50.0} { utl::warn FLW 1312 "port skew: a port register is still outside the 50 ps window" }

# Check the bank clock lead
set leads_after [report_leads "after ECO"]
dict for {bank lead} $leads_after {
    if {$lead < $bank_lead_floor && $lead < [dict get $leads_before $bank]} {
        utl::error FLW 1313 [format "bank %s clock leads its registers by %.1f ps, under %.0f ps after the ECO" $bank $lead $bank_lead_floor]
    }
}

# Check the macro pin rules on the changed netlist
set collar [macro_pins::collar $grid_macro]
if {[llength [dict get $collar faults]]} {
    utl::error FLW 1314 "one-cell rule broken by the ECO: [lrange [dict get $collar faults] 0 4]"
}
foreach net $read_nets {
    foreach load [$net getITerms] {
        set inst [$load getInst]
        if {[[$inst getMaster] isBlock] || ![$load isInputSignal]} continue
        if {![macro_pins::is_register $inst] || [[$load getMTerm] getName] ne "D"} {
            utl::error FLW 1315 "read net [$net getName] reaches [$inst getName]/[[$load getMTerm] getName]"
        }
    }
}
utl::info FLW 1316 "one-cell rule holds at [llength [dict get $collar registers]] collar registers"

# Drop the wires of every changed net
# A resized cell has other pin shapes, so its nets are routed again even where it kept its place.
set dirty [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed_before $name] && ![dict exists $resized $name]} {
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
set added [llength [lmap inst [$block getInsts] { if {[dict exists $placed_before [$inst getName]]} continue; set inst }]]
utl::info FLW 1317 "ECO: $vt_swaps threshold swaps, $upsizes setup upsizes, $drivers_sized slew upsizes, $pads delay cells,\
 $repeaters slew buffers, $clock_buffers clock buffers, $added cells added, [dict size $dirty] nets to route, $unwired wires dropped"

log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

foreach entry $renamed {
    lassign $entry object name
    $object rename $name
}

if {$phase eq "change"} {
    log_cmd write_db $::env(RESULTS_DIR)/5_4_eco_placed.odb
    utl::info FLW 1318 "ECO_PHASE change: stopped before the detailed route"
    exit
}
}

# ECO_RESUME_ROUND=N starts from the database that round N wrote and from its violation report
# (ECO_RESUME_REPORT), so that a route stopped after a round goes on with the next.
set resume [expr {[info exists ::env(ECO_RESUME_ROUND)] ? $::env(ECO_RESUME_ROUND) : 0}]
if {$phase eq "route"} {
    if {$resume} {
        log_cmd read_db $::env(RESULTS_DIR)/5_4_eco_round$resume.odb
    } else {
        log_cmd read_db $::env(RESULTS_DIR)/5_4_eco_placed.odb
    }
    set_thread_count $::env(NUM_CORES)
    set block [ord::get_db_block]
} elseif {$resume} {
    utl::error FLW 1327 "ECO_RESUME_ROUND needs ECO_PHASE route"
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
# At the top the new cells lie all along the spine, and their neighbours came to 45,000 of 63,000 nets, so
# here the neighbours are left out unless ECO_RIPUP_UM is set, and the later rounds take the nets of any
# violation that stays.
set ripup [expr {[info exists ::env(ECO_RIPUP_UM)] ? $::env(ECO_RIPUP_UM) : -1}]
set margin [expr {round($ripup * $units)}]
set ::bin [expr {5 * $units}]
set ::windows [dict create]
set guided 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL" || ![llength [$net getGuides]]} continue
    incr guided
    if {$ripup < 0} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            # A partition's outline would take in every channel beside it, so its pin's own box is used.
            set box [$iterm getBBox]
        } else {
            set box [$inst getBBox]
        }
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
# The layers are looked up by name in the session's own technology, so that guides read from another
# database can be put back.
proc guide_list {net} {
    set tech [ord::get_db_tech]
    set guides {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set via [$guide getViaLayer]
        if {$via ne "NULL"} { set via [$tech findLayer [$via getName]] }
        lappend guides [list [$tech findLayer [[$guide getLayer] getName]] $via [$box xMin] [$box yMin] \
            [$box xMax] [$box yMax] [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
    }
    return $guides
}
# A violation against a supply wire or a cell stays where the wires around it keep their place, so the
# nets whose guides on the violation's layer or the next ones come within ECO_MARKER_UM of its box are
# routed again as well. A window is {x0 y0 x1 y1 level} in database units, margin included.
set marker_um [expr {[info exists ::env(ECO_MARKER_UM)] ? $::env(ECO_MARKER_UM) : 1.0}]
proc marker_window {layer_name x0 y0 x1 y1} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set margin [expr {$::marker_um * $units}]
    set level [[[ord::get_db_tech] findLayer $layer_name] getRoutingLevel]
    return [list [expr {round($x0 * $units - $margin)}] [expr {round($y0 * $units - $margin)}] \
        [expr {round($x1 * $units + $margin)}] [expr {round($y1 * $units + $margin)}] $level]
}
proc near_windows {guides windows} {
    foreach entry $guides {
        lassign $entry layer via gx0 gy0 gx1 gy1
        set level [$layer getRoutingLevel]
        foreach window $windows {
            lassign $window wx0 wy0 wx1 wy1 wlevel
            if {abs($level - $wlevel) <= 1 && $gx0 < $wx1 && $gx1 > $wx0 && $gy0 < $wy1 && $gy1 > $wy0} { return 1 }
        }
    }
    return 0
}

# The nets listed in ECO_REROUTE_NETS lose their wires and keep their guides as well, with the nets
# around its windows: scripts/drc_nets lists the nets and the violations against fixed shapes that an
# earlier route of the same change left.
set reroute [dict create]
if {[info exists ::env(ECO_REROUTE_NETS)] && $::env(ECO_REROUTE_NETS) ne ""} {
    set list [open $::env(ECO_REROUTE_NETS)]
    set listed 0
    set windows {}
    foreach line [split [read $list] \n] {
        if {$line eq "" || [string index $line 0] eq "#"} continue
        if {[string match "window *" $line]} {
            lappend windows [marker_window {*}[lrange $line 1 end]]
            continue
        }
        incr listed
        set net [$block findNet $line]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set reroute $line 1 }
    }
    close $list
    set around 0
    if {[llength $windows] && !$resume} {
        foreach net [$block getNets] {
            if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $reroute [$net getName]]} continue
            if {[near_windows [guide_list $net] $windows]} {
                dict set reroute [$net getName] 1
                incr around
            }
        }
    }
    utl::info FLW 1325 "route: [expr {[dict size $reroute] - $around}] of $listed listed nets found, and\
        $around nets around [llength $windows] windows, to route again"
}
if {$resume} {
    # The nets that kept their wires lost their guides in the first round; they are read back from the
    # placed database.
    set placed [odb::dbDatabase_create]
    odb::read_db $placed $::env(RESULTS_DIR)/5_4_eco_placed.odb
    set saved_guides [dict create]
    foreach net [[[$placed getChip] getBlock] getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL" || ![llength [$net getGuides]]} continue
        dict set saved_guides [$net getName] [guide_list $net]
    }
    odb::dbDatabase_destroy $placed
    utl::info FLW 1328 "route: resumed after round $resume, [dict size $saved_guides] nets' guides read back"
} else {
    set saved_guides [dict create]
    set rerouted 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        if {[$net getNonDefaultRule] ne "NULL" || [near_change $net] || [dict exists $reroute [$net getName]]} {
            odb::dbWire_destroy [$net getWire]
            incr rerouted
        } else {
            dict set saved_guides [$net getName] [guide_list $net]
            $net clearGuides
        }
    }
    utl::info FLW 1319 "route: $guided nets with guides and no wires, $rerouted neighbouring nets routed again"
}
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_eco.log]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
# The first round ends early: at the top its violations stopped falling after the fifth iteration, at
# about four minutes an iteration, because they lay against wires that kept their place.
set end_iter [expr {[info exists ::env(ECO_END_ITER)] ? $::env(ECO_END_ITER) : 6}]
# A later round takes few nets, but each iteration still visits the whole die; it stops after
# ECO_ROUND_ITER iterations.
set round_iter [expr {[info exists ::env(ECO_ROUND_ITER)] ? $::env(ECO_ROUND_ITER) : 10}]
lappend route_args -drc_report_iter_step 1 -verbose 1

# Route in rounds
# A violation against a wire that kept its place can stay to the end, because such a net has no guides
# and the router may not move it. Each round after the first routes only the nets named in the last
# round's violations again, with those around a violation against a fixed shape, their guides put back.
set drc_report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
for {set round [expr {max(1, $resume)}]} {1} {incr round} {
    if {$round == $resume} {
        set drc_report $::env(ECO_RESUME_REPORT)
        set violations [regexp -all -line {^violation type:} [read [set file [open $drc_report]]]]
        close $file
    } else {
        log_cmd detailed_route {*}$route_args -droute_end_iter [expr {$round == 1 ? $end_iter : $round_iter}]
        set violations [drt::detailed_route_num_drvs]
        set drc_report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
        if {!$violations || $round == 3} break
        # A database and report after each round with violations let a later session go on from them.
        log_cmd write_db $::env(RESULTS_DIR)/5_4_eco_round$round.odb
        file copy -force $drc_report $::env(REPORTS_DIR)/5_4_eco_drc_round$round.rpt
    }

    # Collect the nets of the violations, and those around a violation against a fixed shape
    set offenders [dict create]
    set windows {}
    set fixed 0
    set report [open $drc_report]
    foreach line [split [read $report] \n] {
        if {[regexp {^\s*srcs:} $line]} {
            set fixed 0
            foreach source [lrange [regexp -all -inline {\S+} $line] 1 end] {
                if {![string match net:* $source]} {
                    set fixed 1
                    continue
                }
                set net [$block findNet [string range $source 4 end]]
                if {$net eq "NULL"} continue
                if {[$net isSpecial]} {
                    set fixed 1
                } else {
                    dict set offenders [$net getName] $net
                }
            }
        } elseif {$fixed && [regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
            $line -> x0 y0 x1 y1 layer_name]} {
            lappend windows [marker_window $layer_name $x0 $y0 $x1 $y1]
            set fixed 0
        }
    }
    close $report
    set neighbours 0
    if {[llength $windows]} {
        dict for {name guides} $saved_guides {
            if {[dict exists $offenders $name] || ![near_windows $guides $windows]} continue
            set net [$block findNet $name]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                dict set offenders $name $net
                incr neighbours
            }
        }
    }
    # A session that resumes routes the clock nets again as well: without guides, the router checks
    # their wires against the rails under their non-default rule (1,300 violations when TR15 resumed).
    if {$round == $resume} {
        foreach net [$block getNets] {
            if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} { dict set offenders [$net getName] $net }
        }
    }
    utl::info FLW 1326 "route round [expr {$round + 1}]: [llength $windows] violations against fixed shapes, $neighbours neighbouring nets"
    if {![dict size $offenders]} break
    utl::info FLW 1323 "route round [expr {$round + 1}]: $violations violations, [dict size $offenders] nets routed again"

    # Clear every other net's guides, and give the offenders theirs
    foreach net [$block getNets] {
        if {[$net isSpecial] || [dict exists $offenders [$net getName]]} continue
        $net clearGuides
    }
    dict for {name net} $offenders {
        if {![llength [$net getGuides]] && [dict exists $saved_guides $name]} {
            foreach entry [dict get $saved_guides $name] {
                lassign $entry layer via x0 y0 x1 y1 congested term jumper
                set guide [odb::dbGuide_create $net $layer $via [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
                $guide setIsConnectedToTerm $term
                $guide setIsJumper $jumper
            }
        }
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
}
if {$violations || ![design_is_routed]} {
    log_cmd write_db $::env(RESULTS_DIR)/5_4_eco_failed.odb
    if {$violations} { utl::error FLW 1320 "detailed route left $violations violations" }
    utl::error FLW 1321 "the ECO left unrouted nets"
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

# Fill and connect
log_cmd filler_placement $::env(FILL_CELLS)
check_placement
global_connect

log_cmd write_db $::env(RESULTS_DIR)/5_4_eco.odb
