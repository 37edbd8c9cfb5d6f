# Top register tree skew

namespace eval clock_skew {
    variable stage_cell BUFx4_ASAP7_75t_R
    variable count 0
}

proc clock_skew::is_tree_buffer {inst} {
    return [expr {$inst ne "" && [string match BUF* [[$inst getMaster] getName]]}]
}

# A buffer that net repair put on a long clock wire (wire*, max_length* and the like), as opposed to the
# tree builder's own buffers and this flow's trunk and delay stages.
proc clock_skew::is_repeater {inst} {
    return [expr {[clock_skew::is_tree_buffer $inst] && ![regexp {^(clkbuf|delaybuf|clktrunk|clkskew)_} [$inst getName]]}]
}

proc clock_skew::is_gate {inst} {
    return [expr {$inst ne "" && [string match ICG* [[$inst getMaster] getName]]}]
}

# The first cell above a tree buffer that is not a buffer: a clock gate, or empty for the clock port.
proc clock_skew::root {inst} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [macro_pins::driver [[$inst findITerm A] getNet]]
        if {![clock_skew::is_tree_buffer $driver]} { return $driver }
        set inst $driver
    }
    return $inst
}

# The leaves of the tree below the clock port: tree buffers that clock a register or a clock gate directly.
# The trees behind the clock gates are left to the gate hoisting.
proc clock_skew::leaves {block} {
    set leaves {}
    foreach inst [$block getInsts] {
        if {![clock_skew::is_tree_buffer $inst] || [clock_skew::root $inst] ne ""} continue
        set out [$inst findITerm Y]
        if {$out eq "NULL" || [$out getNet] eq "NULL" || [[$out getNet] getSigType] ne "CLOCK"} continue
        foreach iterm [[$out getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            set sink [$iterm getInst]
            if {[macro_pins::is_register $sink] || [clock_skew::is_gate $sink]} {
                lappend leaves $inst
                break
            }
        }
    }
    return $leaves
}

# Branch points of the tree below the clock port: the builder's buffers that drive other tree buffers and
# no register or gate.
proc clock_skew::branches {block} {
    set branches {}
    foreach inst [$block getInsts] {
        if {![string match clkbuf_* [$inst getName]] || ![clock_skew::is_tree_buffer $inst]} continue
        if {[clock_skew::root $inst] ne ""} continue
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL"} continue
        set kinds [lmap iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set sink [$iterm getInst]
            expr {[clock_skew::is_tree_buffer $sink] ? "buffer" : "other"}
        }]
        if {[lsearch $kinds buffer] >= 0 && [lsearch $kinds other] < 0} { lappend branches $inst }
    }
    return $branches
}

proc clock_skew::centre {inst} {
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc clock_skew::distance {a b} {
    lassign [clock_skew::centre $a] ax ay
    lassign [clock_skew::centre $b] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc clock_skew::load_count {net} {
    set n 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr n }
    }
    return [expr {$n + [llength [$net getBTerms]]}]
}

# Rising arrival at a pin, in ps at the corner, late unless side is min; empty where the clock does not reach.
proc clock_skew::arrival {pin corner {side max}} {
    set vertex [lindex [[get_pins $pin] vertices] 0]
    set found [::clock_arrival::edges $vertex rise $side]
    set key [list clk $corner rise]
    if {![dict exists $found $key]} { return "" }
    return [expr {[dict get $found $key] * 1e12}]
}

# Hang far leaves on their nearest branch point. On TR7 the tree builder hung leaves of the south band on
# branch points 320 um away in the spine, behind three or four repeaters, and their registers were clocked
# up to 400 ps late. A leaf behind repeaters, or farther than max_um from its branch point, moves to the
# nearest branch point that is not later than its own. Returns the number of leaves moved.
proc clock_skew::rehang {corner max_um} {
    set block [ord::get_db_block]
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set branches [clock_skew::branches $block]
    set moved 0
    set removed 0
    foreach leaf [clock_skew::leaves $block] {
        # walk up through the repeaters to the branch point that feeds the leaf
        set input [$leaf findITerm A]
        set parent [macro_pins::driver [$input getNet]]
        set repeaters 0
        while {[clock_skew::is_repeater $parent]} {
            incr repeaters
            set parent [macro_pins::driver [[$parent findITerm A] getNet]]
        }
        if {$parent eq "" || ![regexp {^(clkbuf|delaybuf)_} [$parent getName]]} continue
        if {$repeaters == 0 && [clock_skew::distance $parent $leaf] <= $max_um} continue
        set limit [expr {[clock_skew::arrival "[$parent getName]/Y" $corner] + 20.0}]
        set best ""
        set best_distance 1e12
        foreach branch $branches {
            set d [clock_skew::distance $branch $leaf]
            if {$d >= $best_distance} continue
            set a [clock_skew::arrival "[$branch getName]/Y" $corner]
            if {$a eq "" || $a > $limit} continue
            set best $branch
            set best_distance $d
        }
        if {$best eq "" || $best eq $parent} continue
        set old [$input getNet]
        $input disconnect
        $input connect [[$best findITerm Y] getNet]
        incr moved
        # remove the repeaters that now drive nothing
        while {[clock_skew::load_count $old] == 0} {
            set driver [macro_pins::driver $old]
            if {![clock_skew::is_repeater $driver]} break
            set upper [[$driver findITerm A] getNet]
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $old
            incr removed
            set old $upper
        }
        utl::info FLW 971 [format "clock skew: %s hung from %s to %s, %.1f um away, %d repeaters" \
            [$leaf getName] [$parent getName] [$best getName] $best_distance $repeaters]
    }
    utl::info FLW 972 "clock skew: $moved far leaves re-hung, $removed repeaters removed"
    return $moved
}

# Each leaf's latest arrival over the registers on its own net; the registers behind its clock gates are
# left to the gates. Leaves that clock only gates are left out.
proc clock_skew::leaf_arrivals {leaves corner} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set result [dict create]
    foreach leaf $leaves {
        set late ""
        foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
            if {![$iterm isInputSignal] || ![macro_pins::is_register [$iterm getInst]]} continue
            set a [clock_skew::arrival "[[$iterm getInst] getName]/CLK" $corner]
            if {$a ne "" && ($late eq "" || $a > $late)} { set late $a }
        }
        if {$late ne ""} { dict set result [$leaf getName] $late }
    }
    return $result
}

# Each clock gate's latest arrival over its registers, for the gates whose clock comes from the port's tree.
proc clock_skew::gate_arrivals {gates corner} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set block [ord::get_db_block]
    set result [dict create]
    dict for {gate names} $gates {
        set inst [$block findInst $gate]
        set source [macro_pins::driver [[$inst findITerm CLK] getNet]]
        if {$source ne "" && [clock_skew::root $source] ne ""} continue
        set late ""
        foreach name $names {
            set a [clock_skew::arrival $name/CLK $corner]
            if {$a ne "" && ($late eq "" || $a > $late)} { set late $a }
        }
        if {$late ne ""} { dict set result $gate $late }
    }
    return $result
}

# Put stages of the stage cell ahead of a cell's clock input, at the cell.
proc clock_skew::delay {inst pin_name stages} {
    variable stage_cell
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $stage_cell]
    lassign [$inst getLocation] x y
    set input [$inst findITerm $pin_name]
    for {set i 0} {$i < $stages} {incr i} {
        set net [$input getNet]
        set name [clock_skew::new_name clkskew]
        set stage [odb::dbInst_create $block $master $name]
        set out [odb::dbNet_create $block ${name}_clk]
        $out setSigType CLOCK
        [$stage findITerm A] connect $net
        [$stage findITerm Y] connect $out
        $stage setLocation $x $y
        $stage setPlacementStatus PLACED
        $input disconnect
        $input connect $out
    }
}

proc clock_skew::percentile {values fraction} {
    set values [lsort -real $values]
    set index [expr {min([llength $values] - 1, int($fraction * [llength $values]))}]
    return [lindex $values $index]
}

# Delay the early units toward the target, for at most the given rounds: kind "leaves" pads tree leaves by
# the registers on their own nets, kind "gates" pads clock gates by the registers behind them. Without a
# target, the target is the given percentile of the units' latest arrivals before any stage goes in. Each
# round adds to every unit still short by more than the tolerance as many stages as fit in the shortfall at
# stage_ps a stage, at least one. Returns the target.
proc clock_skew::pad {kind corner target fraction tolerance_ps stage_ps rounds} {
    set block [ord::get_db_block]
    if {$kind eq "leaves"} {
        set units [clock_skew::leaves $block]
        set pin_name A
    } else {
        set units [clock_gates::registers $block]
        set pin_name CLK
    }
    for {set round 1} {$round <= $rounds} {incr round} {
        if {$kind eq "leaves"} {
            set arrivals [clock_skew::leaf_arrivals $units $corner]
        } else {
            set arrivals [clock_skew::gate_arrivals $units $corner]
        }
        set values [dict values $arrivals]
        if {[llength $values] == 0} { return $target }
        if {$target eq ""} { set target [clock_skew::percentile $values $fraction] }
        set added 0
        set short_units 0
        dict for {name late} $arrivals {
            set short [expr {$target - $late}]
            if {$short <= $tolerance_ps} continue
            incr short_units
            set stages [expr {max(1, int(floor($short / $stage_ps)))}]
            clock_skew::delay [$block findInst $name] $pin_name $stages
            incr added $stages
        }
        utl::info FLW 973 [format "clock skew %s round %d: %d units, earliest %.1f ps, median %.1f, target %.1f, latest %.1f; %d short, %d stages added" \
            $kind $round [llength $values] [tcl::mathfunc::min {*}$values] [clock_skew::percentile $values 0.5] $target \
            [tcl::mathfunc::max {*}$values] $short_units $added]
        if {$added == 0} break
    }
    return $target
}

# Buffer the enable of each clock gate whose enable driver stands farther away than max_um, next to the
# driver. On TR10's global route the feature port's gates stood 110 um from their enable logic, whose
# weak driver gave the enable a 127 ps edge, and the gate's setup time grew to 82 ps with it.
proc clock_skew::buffer_enables {max_um cell} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $cell]
    set added 0
    foreach gate [$block getInsts] {
        if {![clock_skew::is_gate $gate]} continue
        set enable [$gate findITerm ENA]
        set net [$enable getNet]
        if {$net eq "NULL"} continue
        set driver [macro_pins::driver $net]
        if {$driver eq "" || [clock_skew::distance $driver $gate] <= $max_um} continue
        set name gate_enable_[incr added]
        set buffer [odb::dbInst_create $block $master $name]
        set out [odb::dbNet_create $block ${name}_net]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $out
        $enable disconnect
        $enable connect $out
        lassign [$driver getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
    }
    utl::info FLW 974 "clock gates: $added far enables buffered"
    return $added
}

# A name for a new cell whose own name and output net name are both unused.
proc clock_skew::new_name {prefix} {
    variable count
    set block [ord::get_db_block]
    while {[$block findInst ${prefix}_[incr count]] ne "NULL" || [$block findNet ${prefix}_${count}_clk] ne "NULL"} {}
    return ${prefix}_$count
}

# The bank's read registers: the flip-flops on its read data.
proc clock_skew::read_registers {bank} {
    set names {}
    foreach iterm [$bank getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal] && [macro_pins::is_register [$load getInst]]} { lappend names [[$load getInst] getName] }
        }
    }
    return [lsort -unique $names]
}

# The bank's write lead at BC, its registers' earliest clock arrival less the bank's latest, and its read margin
# at WC, the bank's earliest arrival plus access_ps less its read registers' latest arrival, both in ps.
proc clock_skew::bank_lead {bank registers readers access_ps} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set arrivals {}
    foreach name $registers {
        set arrival [clock_skew::arrival $name/CLK BC min]
        if {$arrival ne ""} { lappend arrivals $arrival }
    }
    set lead [expr {[tcl::mathfunc::min {*}$arrivals] - [clock_skew::arrival "[$bank getName]/clk" BC]}]
    set read_margin 1e9
    if {[llength $readers] > 0} {
        set latest [tcl::mathfunc::max {*}[lmap name $readers {clock_skew::arrival $name/CLK WC}]]
        set read_margin [expr {[clock_skew::arrival "[$bank getName]/clk" WC min] + $access_ps - $latest}]
    }
    return [list $lead $read_margin]
}

# Drive a grid bank's clock pin from a buffer of its own beside the pin. The buffer hangs on the tree net at
# the clock gate of the bank's read registers and is delayed by stages until those registers trail the bank
# by at most access_ps at WC. The write registers that then lead the bank by less than lead_ps at BC move,
# group by group, behind lag stages. The macro's access time is the same at every corner while the tree
# slows down, so the read registers bound the lead from above: TR12 hung two banks 90 ps ahead of their write
# registers, and their read registers, 250 ps behind their gate, missed hold by 139 ps at WC. The pin itself
# loads 25 fF at the macro's corner, which on TR11 gave up to 255 ps of slew from a leaf net 60 um away.
proc clock_skew::drive_bank {bank registers lead_ps cell access_ps max_lag} {
    variable stage_cell
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set readers [clock_skew::read_registers $bank]
    if {[llength $readers] == 0} { utl::error FLW 975 "[$bank getName]: no read register" }

    # tap at the read registers' gate
    set sink [macro_pins::tree_sink [$block findInst [lindex $readers 0]]]
    set net [$sink getNet]
    if {[macro_pins::is_register [$sink getInst]]} {
        set leaf [macro_pins::driver $net]
        if {[clock_skew::is_tree_buffer $leaf]} { set net [[$leaf findITerm A] getNet] }
    }

    # buffer just outside the macro edge that holds the pin
    set pin [$bank findITerm clk]
    lassign [$pin getAvgXY] found x y
    if {!$found} { utl::error FLW 976 "[$bank getName]: clock pin has no shape" }
    set box [$bank getBBox]
    if {$x - [$box xMin] < [$box xMax] - $x} {
        set x [expr {[$box xMin] - 2 * $dbu}]
    } else {
        set x [expr {[$box xMax] + $dbu}]
    }
    set name [clock_skew::new_name bankclk]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    set output [odb::dbNet_create $block ${name}_clk]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    if {[$pin getNet] ne "NULL"} { $pin disconnect }
    $pin connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    # delay the bank while its read registers trail it by more than its access time
    set bank_stages 0
    for {set round 0} {$round < $max_lag} {incr round} {
        lassign [clock_skew::bank_lead $bank $registers $readers $access_ps] lead read_margin
        if {$read_margin >= 0} break
        clock_skew::delay $buffer A 1
        incr bank_stages
    }

    # lag the write groups that trail the bank by less than the lead
    # A group is the bank's registers whose tree sinks, their own clock pins or their gate's, share a net.
    set stages 0
    for {set round 0} {$round < $max_lag} {incr round} {
        lassign [clock_skew::bank_lead $bank $registers $readers $access_ps] lead read_margin
        set bank_late [clock_skew::arrival "[$bank getName]/clk" BC]
        set sinks [dict create]
        set members [dict create]
        foreach name $registers {
            set group_sink [macro_pins::tree_sink [$block findInst $name]]
            set key [[$group_sink getNet] getName]
            if {![dict exists $sinks $key] || [lsearch -exact [dict get $sinks $key] $group_sink] < 0} {
                dict lappend sinks $key $group_sink
            }
            dict lappend members $key $name
        }
        set short 0
        dict for {key names} $members {
            set early [tcl::mathfunc::min {*}[lmap name $names {clock_skew::arrival $name/CLK BC min}]]
            if {$early - $bank_late >= $lead_ps} continue
            set group_sinks [dict get $sinks $key]
            set stage_name [clock_skew::new_name clkskew]
            set stage [odb::dbInst_create $block [[ord::get_db] findMaster $stage_cell] $stage_name]
            set stage_out [odb::dbNet_create $block ${stage_name}_clk]
            $stage_out setSigType CLOCK
            [$stage findITerm A] connect [$block findNet $key]
            [$stage findITerm Y] connect $stage_out
            set sum_x 0
            set sum_y 0
            foreach group_sink $group_sinks {
                $group_sink disconnect
                $group_sink connect $stage_out
                lassign [[$group_sink getInst] getLocation] sink_x sink_y
                incr sum_x $sink_x
                incr sum_y $sink_y
            }
            $stage setLocation [expr {$sum_x / [llength $group_sinks]}] [expr {$sum_y / [llength $group_sinks]}]
            $stage setPlacementStatus PLACED
            incr short
            incr stages
        }
        if {$short == 0} break
    }
    lassign [clock_skew::bank_lead $bank $registers $readers $access_ps] lead read_margin
    utl::info FLW 977 [format "%s clocked through %s from %s after %d stages, %d lag stages, write lead %.1f ps at BC, read margin %.1f ps at WC" \
        [$bank getName] [$buffer getName] [$net getName] $bank_stages $stages $lead $read_margin]
    return $lead
}

# Move the clock tree's buffers out of the channel between the two grid bank columns, where the banks' pins
# face each other and the grid's logic fills the rows. A buffer stays when every pin on its input and output
# nets is inside the channel; any other goes just outside the bank column on the side where most of those
# pins are. On TR20's tree the clock-gate tree had three upper buffers there, and one of their nets came
# 128 ps later on its global route than its estimate; with the buffers moved out, in a trial on TR20's
# placement, the same path came 7.5 ps late and the hold misses on the global route fell from 4,590 to 2,812.
proc clock_skew::clear_bank_channel {master} {
    set block [ord::get_db_block]
    set banks {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master} { lappend banks [$inst getBBox] }
    }
    if {[llength $banks] == 0} { utl::error FLW 992 "bank channel: no $master instances" }

    # the gap between the west and east bank columns, over the banks' height
    set west_x [lindex [lsort -integer -unique [lmap box $banks {$box xMin}]] 0]
    set west_min 1e12
    set west_max 0
    set east_min 1e12
    set east_max 0
    set low 1e12
    set high 0
    foreach box $banks {
        if {[$box xMin] == $west_x} {
            set west_min [expr {min($west_min, [$box xMin])}]
            set west_max [expr {max($west_max, [$box xMax])}]
        } else {
            set east_min [expr {min($east_min, [$box xMin])}]
            set east_max [expr {max($east_max, [$box xMax])}]
        }
        set low [expr {min($low, [$box yMin])}]
        set high [expr {max($high, [$box yMax])}]
    }
    if {$east_min <= $west_max} { utl::error FLW 993 "bank channel: the grid banks do not stand in two columns" }
    set mid [expr {($west_max + $east_min) / 2}]
    set dbu [$block getDbUnitsPerMicron]
    utl::info FLW 990 [format "bank channel: x %.1f to %.1f, y %.1f to %.1f" [expr {$west_max / double($dbu)}] \
        [expr {$east_min / double($dbu)}] [expr {$low / double($dbu)}] [expr {$high / double($dbu)}]]

    set moved 0
    set kept 0
    foreach inst [$block getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set out [[$inst findITerm Y] getNet]
        if {$out eq "NULL" || [$out getSigType] ne "CLOCK"} continue
        set box [$inst getBBox]
        set cx [expr {([$box xMin] + [$box xMax]) / 2}]
        set cy [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$cx < $west_max || $cx > $east_min || $cy < $low || $cy > $high} continue

        # the other pins on its input and output nets
        set sum 0
        set count 0
        set outside 0
        foreach net [list $out [[$inst findITerm A] getNet]] {
            foreach iterm [$net getITerms] {
                if {[$iterm getInst] eq $inst} continue
                lassign [$iterm getAvgXY] ok x y
                set sum [expr {$sum + $x}]
                incr count
                if {$x < $west_max || $x > $east_min || $y < $low || $y > $high} { incr outside }
            }
        }
        if {$outside == 0} {
            incr kept
            continue
        }
        set width [expr {[$box xMax] - [$box xMin]}]
        if {$sum / double($count) < $mid} {
            set x [expr {$west_min - 2 * $dbu - $width}]
        } else {
            set x [expr {$east_max + 2 * $dbu}]
        }
        $inst setLocation $x [$box yMin]
        incr moved
    }
    utl::info FLW 991 "bank channel: $moved clock buffers moved out, $kept kept"
}
