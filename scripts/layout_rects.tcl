# Instance outlines by unit, for the layout picture

read_db $::env(ODB)
set block [ord::get_db_block]
set out [open $::env(RECTS) w]

# write the die, then every placed instance under its top-level unit
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
    continue
  }
  # an escaped slash belongs to a flat name, such as a tree buffer named after its net
  set parts [split [string map {"\\/" "|"} [$inst getName]] /]
  if {[$master isBlock]} {
    set group macro
  } elseif {[llength $parts] == 1} {
    set group glue
  } else {
    set group [lindex $parts 0]
    regsub -all {\\?\[[0-9]+\\?\]} $group {} group
  }
  set box [$inst getBBox]
  puts $out "$group [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# add the signal pins
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    puts $out "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
close $out
