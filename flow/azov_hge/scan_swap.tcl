# Azov-HGE top scan swap

source $::env(COMMON_FLOW)/macro_pins.tcl
source $::env(COMMON_FLOW)/scan.tcl

# Keep the grid bank collar registers RVT and their pin nets free of repair buffers.
set collar [macro_pins::collar fakeram_256x128]
if {[llength [dict get $collar faults]]} {
  utl::error FLW 930 "grid bank pins break the one-cell rule: [join [dict get $collar faults] {, }]"
}
scan::swap scan_en [dict get $collar registers]

# Loop every scan input back to its own flop until the chains are stitched. Left on scan_en they would
# double that net to about 27,000 pins, which the timing-driven placer buffers again at every step.
# The collar registers keep theirs on scan_en, because their output nets are held and the stitch
# could not take the scan input off such a net again.
set held [dict create]
foreach name [dict get $collar registers] { dict set held $name 1 }
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [dict exists $held [$inst getName]]} continue
  set scan_input [$inst findITerm SI]
  $scan_input disconnect
  $scan_input connect [scan::output_net $inst]
}

macro_pins::protect $collar
