# Floorplan and scan targets of hge_level

source [file join [file dirname [info script]] .. common macro_pins.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]

set root [file normalize [file join [file dirname [info script]] .. ..]]
set results $root/build/hge_level/results/asap7/hge_level/base
set placed_odb [expr {[info exists ::env(PLACED_ODB)] ? $::env(PLACED_ODB) : "$results/3_place.odb"}]
set floorplan_odb [expr {[info exists ::env(FLOORPLAN_ODB)] ? $::env(FLOORPLAN_ODB) : "$results/2_floorplan.odb"}]
set config [expr {[info exists ::env(LEVEL_CONFIG)] ? $::env(LEVEL_CONFIG) : "$root/flow/hge_level/config.mk"}]

set failures 0
proc judge {name ok detail} {
    global failures
    puts [format "%-4s %-22s %s" [expr {$ok ? "pass" : "FAIL"}] $name $detail]
    if {!$ok} { incr failures }
}

# read the flow settings
set settings [dict create]
set file [open $config]
foreach line [split [read $file] \n] {
    if {[regexp {^\s*export\s+(\w+)\s*:?=\s*(.*?)\s*$} $line -> key value]} { dict set settings $key $value }
}
close $file
foreach key {CORE_UTILIZATION MAX_ROUTING_LAYER MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y} {
    if {![dict exists $settings $key]} { judge settings 0 "$key missing from $config" }
}
puts "reading $floorplan_odb and $placed_odb"

# utilization at floorplan
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan_odb
set floorplan_block [[$floorplan_db getChip] getBlock]
set cell_area 0.0
foreach inst [$floorplan_block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $cell_area / [[$floorplan_block getCoreArea] area]}]
set target [dict get $settings CORE_UTILIZATION]
judge utilization [expr {abs($utilization - $target) <= 3.0}] [format "%.1f%% at floorplan, target %s%% +-3" $utilization $target]

# placed design
read_db $placed_odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
proc um {value} { return [format %.3f [expr {$value / double($::dbu)}]] }

set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} { lappend banks $inst }
}
judge banks [expr {[llength $banks] == 8}] "[llength $banks] fakeram_256x64"

# macro grid, rows and keep-outs
set grid [[ord::get_db_tech] getManufacturingGrid]
set site [[lindex [$block getRows] 0] getSite]
set halo_x [expr {round([dict get $settings MACRO_ROWS_HALO_X] * $dbu)}]
set halo_y [expr {round([dict get $settings MACRO_ROWS_HALO_Y] * $dbu)}]
set off_grid {}
set intruders {}
foreach bank $banks {
    set box [$bank getBBox]
    if {[$box xMin] % $grid || [$box yMin] % $grid
        || ([$box xMin] - [$core xMin]) % [$site getWidth] || ([$box yMin] - [$core yMin]) % [$site getHeight]} {
        lappend off_grid [$bank getName]
    }
    set x0 [expr {[$box xMin] - $halo_x}]
    set y0 [expr {[$box yMin] - $halo_y}]
    set x1 [expr {[$box xMax] + $halo_x}]
    set y1 [expr {[$box yMax] + $halo_y}]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
        set cell [$inst getBBox]
        if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
            lappend intruders "[$inst getName] at [$bank getName]"
        }
    }
}
judge macro_grid [expr {![llength $off_grid]}] "off the manufacturing grid or rows: [llength $off_grid] $off_grid"
judge keep_outs [expr {![llength $intruders]}] "cells inside a bank keep-out: [llength $intruders] [lrange $intruders 0 4]"

# facing pairs and channels
# A bank in R0 or MX has its pins on the west, one in MY or R180 on the east.
set pairs 0
set faults {}
foreach bank $banks {
    if {[$bank getOrient] ni {MY R180}} continue
    set box [$bank getBBox]
    set partner ""
    foreach other $banks {
        set other_box [$other getBBox]
        if {[$other getOrient] in {R0 MX} && [$other_box yMin] == [$box yMin] && [$other_box xMin] > [$box xMax]
            && ($partner eq "" || [$other_box xMin] < [[$partner getBBox] xMin])} {
            set partner $other
        }
    }
    if {$partner eq ""} { lappend faults "[$bank getName] faces no bank"; continue }
    set channel [expr {[[$partner getBBox] xMin] - [$box xMax]}]
    if {$channel > 12 * $dbu} { lappend faults "[$bank getName] channel [um $channel] um" }
    incr pairs
}
judge facing_pairs [expr {$pairs == 4 && ![llength $faults]}] "$pairs pairs facing across channels of at most 12 um $faults"

set far {}
foreach bank $banks {
    set box [$bank getBBox]
    set edge [expr {min([$box yMin] - [$core yMin], [$core yMax] - [$box yMax])}]
    if {$edge > 12 * $dbu} { lappend far "[$bank getName] [um $edge] um from the north and south edges" }
}
judge bank_rows [expr {![llength $far]}] "banks on the north and south edges $far"

# ports on the west edge
set ports 0
set astray {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr ports
    set pins [$bterm getBPins]
    if {![llength $pins]} { lappend astray "[$bterm getName] unplaced"; continue }
    foreach pin $pins {
        if {[[$pin getBBox] xMin] != [$die xMin]} { lappend astray [$bterm getName] }
    }
}
judge west_ports [expr {$ports > 0 && ![llength $astray]}] "$ports ports, [llength $astray] off the west edge [lrange $astray 0 4]"

# routing layers and supply pins
set limit [dict get $settings MAX_ROUTING_LAYER]
set supply_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] { lappend supply_layers [[$box getTechLayer] getName] }
        }
    }
}
set supply_layers [lsort -unique $supply_layers]
judge routing_layer [expr {$limit eq "M6"}] "MAX_ROUTING_LAYER $limit, limit M6"
judge supply_pins [expr {$supply_layers eq "M6"}] "supply pins on [expr {[llength $supply_layers] ? $supply_layers : "nothing"}]"

# bank collars
set collar [macro_pins::collar fakeram_256x64]
set other_vt {}
foreach name [dict get $collar registers] {
    if {![string match *_ASAP7_75t_R [[[$block findInst $name] getMaster] getName]]} { lappend other_vt $name }
}
judge one_cell [expr {![llength [dict get $collar faults]]}] "[llength [dict get $collar faults]] bank pins break the one-cell rule [lrange [dict get $collar faults] 0 2]"
judge collar_rvt [expr {![llength $other_vt]}] "[llength [dict get $collar registers]] bank registers, [llength $other_vt] not RVT [lrange $other_vt 0 2]"

# scan chains
# Each chain is traced from its scan_in port through SI and QN, across any repair buffers, to its scan_out port.
proc next_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set name [[$inst getMaster] getName]
        if {[string match SDFH* $name] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend loads [list flop $inst]
        } elseif {[regexp {^(BUF|INV|HB)} $name]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend loads {*}[next_loads [$output getNet]] }
            }
        }
    }
    foreach bterm [$net getBTerms] { lappend loads [list port $bterm] }
    return $loads
}

set chained [dict create]
set lengths {}
set chain_faults {}
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set length 0
    set domains {}
    set last ""
    set end ""
    while {$net ne "NULL" && $length <= 2000} {
        set step [lsearch -all -inline -index 0 [next_loads $net] flop]
        set ports [lmap entry [lsearch -all -inline -index 0 [next_loads $net] port] {[lindex $entry 1] getName}]
        if {"scan_out\[$index\]" in $ports} { set end "scan_out\[$index\]" } elseif {[llength $ports]} { set end [lindex $ports 0] }
        if {[llength $step] != 1} break
        set last [lindex $step 0 1]
        if {[dict exists $chained [$last getName]]} { lappend chain_faults "chain $index loops"; break }
        dict set chained [$last getName] $index
        lappend domains [scan::clock_root $last]
        incr length
        set net [[$last findITerm QN] getNet]
    }
    lappend lengths $length
    if {$end ne "scan_out\[$index\]"} { lappend chain_faults "chain $index ends at '$end'" }
    if {$length > 350} { lappend chain_faults "chain $index holds $length" }
    if {[llength [lsort -unique $domains]] > 1} { lappend chain_faults "chain $index spans [lsort -unique $domains]" }
    if {$last ne "" && [string match */meta* [$last getName]]} { lappend chain_faults "chain $index ends on [$last getName]" }
}
set flops 0
set loose {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    incr flops
    if {![dict exists $chained [$inst getName]]} { lappend loose [$inst getName] }
}
set plain {}
foreach inst [$block getInsts] {
    if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} { lappend plain [$inst getName] }
}
judge scan_flops [expr {![llength $plain]}] "$flops scan flops, [llength $plain] without scan [lrange $plain 0 2]"
judge chains [expr {[llength $lengths] > 0 && ![llength $chain_faults] && ![llength $loose]}] \
    "[llength $lengths] chains, longest [tcl::mathfunc::max 0 {*}$lengths], [llength $loose] flops off every chain $chain_faults"

puts "check_floorplan: [expr {$failures ? "$failures failed" : "all passed"}]"
exit [expr {$failures ? 1 : 0}]
