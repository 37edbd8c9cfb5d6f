# Azov-HGE top grid bank clocks off the tree

# The tree builder would put the grid banks on a macro tree of their own, far from their registers.
# Their clock pins leave the net here and go back on the register tree once it is built.
global grid_clock_nets
set grid_clock_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  set clock [$inst findITerm clk]
  lappend grid_clock_nets [list $inst [$clock getNet]]
  $clock disconnect
}
utl::info FLW 940 "[llength $grid_clock_nets] grid bank clock pins taken off the tree"

# estimate clock wires on M5
set_wire_rc -clock -layer M5

# The partition clock pins leave the net too: the tree builder would count each partition's internal
# insertion and delay every top register to the latest partition register. post_cts.tcl drives them from
# the trunk in clock_trunk.tcl.
global partition_clock_pins
set partition_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "hge_level"} continue
  set clock [$inst findITerm clk]
  lappend partition_clock_pins [list $inst [$clock getNet]]
  $clock disconnect
}
utl::info FLW 942 "[llength $partition_clock_pins] partition clock pins taken off the tree"
