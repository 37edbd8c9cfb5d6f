# Top collar drivers

namespace eval collar_drive {
    variable scan_buffer BUFx2_ASAP7_75t_R
    variable count 0
}

# The scan chain takes each collar register's output to the next register's scan input, which may stand
# 150 um away by another bank (TR7), and the held net then carries that wire too. Each collar register's
# scan loads move to a buffer beside the register, so that the collar net stays short and the scan hop is
# an ordinary net that repair may mend. The buffer is not between the register and the bank pin. Returns the
# number of buffers.
proc collar_drive::split_scan {collar} {
    variable scan_buffer
    variable count
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $scan_buffer]
    set added 0
    foreach net [dict get $collar nets] {
        set driver [macro_pins::driver $net]
        if {![macro_pins::is_register $driver]} continue
        set scan_loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} { lappend scan_loads $iterm }
        }
        if {[llength $scan_loads] == 0} continue
        set inst [odb::dbInst_create $block $master collar_scan_[incr count]]
        set out [odb::dbNet_create $block collar_scan_${count}_si]
        [$inst findITerm A] connect $net
        [$inst findITerm Y] connect $out
        foreach iterm $scan_loads {
            $iterm disconnect
            $iterm connect $out
        }
        lassign [$driver getLocation] x y
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr added
    }
    utl::info FLW 980 "collar drive: $added scan hops off the collar nets"
    return $added
}

# The drive of a cell name: 1 for x1, 2 for x2, 1.5 for x1p5; empty for a name without one.
proc collar_drive::strength {name} {
    if {![regexp {x([0-9]+)(p([0-9]+))?(f|DC)?_ASAP7} $name -> whole - part]} { return "" }
    if {$part eq ""} { return $whole }
    return "$whole.$part"
}

# The next stronger usable cell of the same family and threshold, or empty.
proc collar_drive::stronger {master_name} {
    if {![regexp {^([A-Za-z0-9]+?)x[0-9p]+[a-zA-Z]*(_ASAP7_75t_[A-Z]+)$} $master_name -> family suffix]} { return "" }
    set own [collar_drive::strength $master_name]
    set best ""
    set best_strength 1e9
    set own_cell [lindex [get_lib_cells */$master_name] 0]
    foreach cell [get_lib_cells */${family}x*$suffix] {
        set name [get_name $cell]
        if {[get_property $cell dont_use] || ![sta::equiv_cells $own_cell $cell]} continue
        set strength [collar_drive::strength $name]
        if {$strength eq "" || $strength <= $own || $strength >= $best_strength} continue
        set best $name
        set best_strength $strength
    }
    return $best
}

# The slowest transition on a net's pins, in ns.
proc collar_drive::net_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq ""} continue
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $worst} { set worst $slew }
    }
    # the property is in the library's time unit, ps for ASAP7
    return [expr {$worst / 1000.0}]
}

# Size up the drivers of the collar nets whose slew is over the goal, for the given rounds. Repair keeps off
# these held nets, so on TR7 single-drive flip-flops left them at 0.57 to 0.73 ns at SS. Parasitics are
# estimated once if a kind is given; a swap leaves the wires as they are.
proc collar_drive::size {collar goal_ns rounds {parasitics ""}} {
    if {$parasitics ne ""} { estimate_parasitics $parasitics }
    set swapped 0
    for {set round 1} {$round <= $rounds} {incr round} {
        set over 0
        set changed 0
        set worst 0.0
        foreach net [dict get $collar nets] {
            set slew [collar_drive::net_slew $net]
            set worst [expr {max($worst, $slew)}]
            if {$slew <= $goal_ns} continue
            incr over
            set driver [macro_pins::driver $net]
            if {$driver eq ""} continue
            set name [collar_drive::stronger [[$driver getMaster] getName]]
            if {$name eq ""} continue
            replace_cell [get_cells [$driver getName]] [lindex [get_lib_cells */$name] 0]
            incr changed
        }
        utl::info FLW 981 [format "collar drive round %d: %d nets over %.3f ns, worst %.3f ns, %d drivers sized up" \
            $round $over $goal_ns $worst $changed]
        incr swapped $changed
        if {$changed == 0} break
    }
    return $swapped
}
