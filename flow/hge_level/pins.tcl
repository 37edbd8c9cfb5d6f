# Partition pins

# Every port is on the west edge, which faces the spine. The groups follow the data flow from south to
# north: BIST operations and fail bits, table access, clock and reset in the middle, samples in, results
# out, and scan at the north end.
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set bottom [expr {[$die yMin] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]

proc port_bits {block pattern} {
    set names {}
    foreach bterm [$block getBTerms] {
        if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
    }
    return [lsort -dictionary $names]
}

set groups {
    {0.04 0.20 {bist_*}}
    {0.20 0.44 {cfg_*}}
    {0.44 0.50 {clk rst}}
    {0.50 0.76 {smp_valid smp_pos*}}
    {0.76 0.92 {smp_credit res_*}}
    {0.92 0.98 {scan_en test_mode scan_in* scan_out*}}
}
set placed 0
foreach group $groups {
    lassign $group low high patterns
    set names {}
    foreach pattern $patterns { lappend names {*}[port_bits $block $pattern] }
    set from [format %.3f [expr {$bottom + $low * $height}]]
    set to [format %.3f [expr {$bottom + $high * $height}]]
    set_io_pin_constraint -region left:$from-$to -pin_names $names
    incr placed [llength $names]
}

# check that no port was left to the placer
set ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} { incr ports }
}
if {$placed != $ports} {
    utl::error FLW 940 "pin groups hold $placed of $ports ports"
}
