# Macro pin, SLVT and utilization rules
#
# Usage: ODB=database [ITEMS="macro_inputs read_capture slvt_share utilization"] \
#        openroad -exit -no_init scripts/macro_rules.tcl

set limit_slvt 28.0
set test_ports {scan_en test_mode}
set all_items {macro_inputs read_capture slvt_share utilization}
set items [expr {[info exists ::env(ITEMS)] ? $::env(ITEMS) : $all_items}]

set failures 0
proc judge {name ok detail} {
    global failures
    puts [format "%-4s %-14s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} { incr failures }
}

proc finish {} {
    global failures
    puts [expr {$failures ? "macro rules: $failures item(s) failed" : "macro rules: all items passed"}]
    exit [expr {$failures ? 1 : 0}]
}

# Name the items left out, so that a partial run is visible in the log
proc wanted {name} {
    if {$name in $::items} { return 1 }
    puts [format "%-4s %-14s %s" "----" $name "not requested"]
    return 0
}

proc sample {items} {
    set shown [lrange $items 0 9]
    if {[llength $items] > 10} { lappend shown "and [expr {[llength $items] - 10}] more" }
    return [join $shown "; "]
}

# Classify masters
proc master_of {inst} { return [[$inst getMaster] getName] }
proc is_flop {inst} { return [regexp {^(DFF|SDF|DFH)} [master_of $inst]] }
proc is_rising_flop {inst} { return [regexp {^(DFFH|SDFH|DFH|DFFASRH)} [master_of $inst]] }
proc is_tie {inst} { return [string match TIE* [master_of $inst]] }
# Buffers and the HB delay cells that hold repair puts on test port nets
proc is_buffer {inst} { return [regexp {^(BUF|HB[0-9])} [master_of $inst]] }
proc is_physical {master} {
    return [expr {[string match CORE_SPACER* [$master getType]] || [string match CORE_WELLTAP* [$master getType]]
                  || [string match ENDCAP* [$master getType]]
                  || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Name the port behind a chain of buffers, or return empty
# The bound only stops a loop: the partition's scan_en reaches its bank enables through 65 buffers.
proc port_behind {net} {
    for {set depth 0} {$depth < 1024} {incr depth} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} { return [[lindex $bterms 0] getName] }
        set output [driver $net]
        if {$output eq "" || ![is_buffer [$output getInst]]} { return "" }
        set net [[[$output getInst] findITerm A] getNet]
        if {$net eq "NULL"} { return "" }
    }
    return ""
}

# Follow a clock pin back through buffers, inverters and clock gates to its port or first other cell
proc clock_root {iterm} {
    set inversions 0
    set net [$iterm getNet]
    for {set depth 0} {$depth < 128} {incr depth} {
        if {$net eq "NULL"} { return [list unconnected 0] }
        set bterms [$net getBTerms]
        if {[llength $bterms]} { return [list "port [[lindex $bterms 0] getName]" [expr {$inversions % 2}]] }
        set output [driver $net]
        if {$output eq ""} { return [list "undriven [$net getName]" 0] }
        set inst [$output getInst]
        set master [master_of $inst]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {^(INV|CKINV)} $master]} {
            incr inversions
            set net [[$inst findITerm A] getNet]
        } else {
            return [list "cell [$inst getName]" [expr {$inversions % 2}]]
        }
    }
    return [list "too deep" 0]
}

# Open the database
set database [expr {[info exists ::env(ODB)] ? $::env(ODB) : ""}]
if {$database eq "" || ![file readable $database]} {
    judge database 0 "no readable database in ODB ('$database')"
    finish
}
puts "macro rules: reading $database"
if {[catch {read_db $database} message]} {
    judge database 0 "read_db failed: $message"
    finish
}
set block [ord::get_db_block]
judge database 1 "[$block getName] from $database"
if {![llength $items]} { judge items 0 "no item requested" }
foreach item $items {
    if {$item ni $all_items} { judge items 0 "unknown item $item, expected one of $all_items" }
}

# Find the macros
set macros {}
foreach inst [$block getInsts] {
    if {[string match fakeram* [master_of $inst]]} { lappend macros $inst }
}
judge macros [expr {[llength $macros] > 0}] "[llength $macros] fakeram instances"
if {![llength $macros]} { finish }

# Check every macro input pin
#
# A signal input other than clk passes when its net is driven by a flip-flop, by a tie cell, or by
# exactly one other cell whose every input is driven directly by a flip-flop, a tie cell, or the
# test ports scan_en and test_mode through buffers only. The test ports are constant in functional
# mode, and scan_en holds the chip enable off during shift.
if {[wanted macro_inputs]} {
    set pins 0
    set direct 0
    set through 0
    set tied 0
    set faults {}
    foreach macro $macros {
        foreach iterm [$macro getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk"} continue
            incr pins
            set pin "[$macro getName]/[[$iterm getMTerm] getName]"
            set net [$iterm getNet]
            if {$net eq "NULL"} { lappend faults "$pin unconnected"; continue }
            if {[llength [$net getBTerms]]} { lappend faults "$pin on port [[lindex [$net getBTerms] 0] getName]"; continue }
            set output [driver $net]
            if {$output eq ""} { lappend faults "$pin undriven"; continue }
            set first [$output getInst]
            if {[is_flop $first]} { incr direct; continue }
            if {[is_tie $first]} { incr tied; continue }

            # one cell allowed, fed by flip-flops, ties or test ports
            set bad {}
            foreach input [$first getITerms] {
                if {![$input isInputSignal]} continue
                set name [[$input getMTerm] getName]
                set inner [$input getNet]
                if {$inner eq "NULL"} { lappend bad "$name open"; continue }
                set port [port_behind $inner]
                if {$port ne ""} {
                    if {$port ni $test_ports} { lappend bad "$name from port $port" }
                    continue
                }
                set second [driver $inner]
                if {$second eq ""} { lappend bad "$name undriven"; continue }
                set source [$second getInst]
                if {![is_flop $source] && ![is_tie $source]} {
                    lappend bad "$name from [$source getName] ([master_of $source])"
                }
            }
            if {[llength $bad]} {
                lappend faults "$pin through [$first getName] ([master_of $first]), [join $bad {, }]"
            } else {
                incr through
            }
        }
    }
    judge macro_inputs [expr {$pins > 0 && ![llength $faults]}] \
        "$pins pins: $direct from a flip-flop, $through through one cell, $tied tied, [llength $faults] broken[expr {[llength $faults] ? ": [sample $faults]" : ""}]"
}

# Check the read data capture
#
# A bit passes when every load of its net is the D pin of a rising-edge flip-flop whose clock comes
# from the macro's own clock root through buffers and clock gates, and no port is on the net. Bits
# without a load are counted and pass.
if {[wanted read_capture]} {
    set bits 0
    set captured 0
    set unloaded 0
    set faults {}
    foreach macro $macros {
        set macro_clock [clock_root [$macro findITerm clk]]
        foreach iterm [$macro getITerms] {
            if {![string match rd_out* [[$iterm getMTerm] getName]]} continue
            incr bits
            set pin "[$macro getName]/[[$iterm getMTerm] getName]"
            set net [$iterm getNet]
            if {$net eq "NULL"} { incr unloaded; continue }
            if {[llength [$net getBTerms]]} { lappend faults "$pin on port [[lindex [$net getBTerms] 0] getName]"; continue }
            set loads 0
            set bad {}
            foreach load [$net getITerms] {
                if {$load eq $iterm} continue
                incr loads
                set inst [$load getInst]
                set name [[$load getMTerm] getName]
                if {![is_rising_flop $inst] || $name ne "D"} {
                    lappend bad "[$inst getName]/$name ([master_of $inst])"
                    continue
                }
                set flop_clock [clock_root [$inst findITerm CLK]]
                if {$flop_clock ne $macro_clock} {
                    lappend bad "[$inst getName] clocked from [lindex $flop_clock 0] against [lindex $macro_clock 0]"
                }
            }
            if {!$loads} {
                incr unloaded
            } elseif {[llength $bad]} {
                lappend faults "$pin to [join $bad {, }]"
            } else {
                incr captured
            }
        }
    }
    judge read_capture [expr {$bits > 0 && ![llength $faults]}] \
        "$bits bits: $captured at a flip-flop D pin, $unloaded without load, [llength $faults] broken[expr {[llength $faults] ? ": [sample $faults]" : ""}]"
}

# Count SLVT cells and area
#
# Cells are counted by instance. Taps, fillers, decaps and end caps are physical-only and stay out of
# the SLVT share, while tie cells, clock buffers, clock gates and repair buffers count as logic.
set logic 0
set logic_slvt 0
set physical 0
set physical_slvt 0
set taps 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set placed 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set slvt [string match *_SL [$master getName]]
    if {[is_physical $master]} {
        incr physical
        incr physical_slvt $slvt
        if {[string match CORE_WELLTAP* [$master getType]] || [string match TAPCELL* [$master getName]]} {
            incr taps
            set tap_area [expr {$tap_area + $area}]
        }
        continue
    }
    incr logic
    incr logic_slvt $slvt
    if {[$inst isPlaced]} { incr placed }
    set cell_area [expr {$cell_area + $area}]
}
if {[wanted slvt_share]} {
    if {$logic} {
        set share [expr {100.0 * $logic_slvt / $logic}]
        set overall [expr {100.0 * ($logic_slvt + $physical_slvt) / ($logic + $physical)}]
        judge slvt_share [expr {$share <= $limit_slvt}] [format \
            "%d of %d logic cells SLVT (%.1f%%, limit %.0f%%), %.1f%% of all %d cells with %d physical-only" \
            $logic_slvt $logic $share $limit_slvt $overall [expr {$logic + $physical}] $physical]
    } else {
        judge slvt_share 0 "no logic cells"
    }
}

# Measure utilization over the core
if {[wanted utilization]} {
    set core [expr {double([[$block getCoreArea] area])}]
    set dbu [$block getDbUnitsPerMicron]
    set um2 [expr {double($dbu) * $dbu}]
    if {$core > 0 && $logic} {
        set utilization [expr {100.0 * ($cell_area + $macro_area) / $core}]
        set with_taps [expr {100.0 * ($cell_area + $macro_area + $tap_area) / $core}]
        judge utilization [expr {$utilization > 0 && $with_taps <= 100.0}] [format \
            "%.1f%% cells and macros over a core of %.0f um2 (%.0f um2 cells, %d of %d placed, %.0f um2 macros), %.1f%% with %d taps, fillers excluded" \
            $utilization [expr {$core / $um2}] [expr {$cell_area / $um2}] $placed $logic [expr {$macro_area / $um2}] $with_taps $taps]
    } else {
        judge utilization 0 "core area [expr {$core / $um2}] um2, $logic logic cells"
    }
}

finish
