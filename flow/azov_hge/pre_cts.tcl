# Azov-HGE top clock pins off the tree

# Take the clock pins of every instance of a master off their nets; returns {instance net} pairs.
proc clock_pins_off {master_name} {
  set taken {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    set clock [$inst findITerm clk]
    lappend taken [list $inst [$clock getNet]]
    $clock disconnect
  }
  return $taken
}

# The tree builder would put the grid banks on a macro tree of their own, far from their registers.
# Their clock pins leave the net here and go back on the register tree once it is built.
global grid_clock_nets
set grid_clock_nets [clock_pins_off fakeram_256x128]
utl::info FLW 940 "[llength $grid_clock_nets] grid bank clock pins taken off the tree"

# The partition clock pins leave the net too: the tree builder would count each partition's internal
# insertion and delay every top register to the latest partition register. post_cts.tcl drives them from
# the trunk in clock_trunk.tcl.
global partition_clock_pins
set partition_clock_pins [clock_pins_off hge_level]
utl::info FLW 942 "[llength $partition_clock_pins] partition clock pins taken off the tree"

# estimate clock wires on M5
set_wire_rc -clock -layer M5
