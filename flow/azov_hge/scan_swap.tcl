# Azov-HGE top scan swap

source $::env(COMMON_FLOW)/macro_pins.tcl
source $::env(COMMON_FLOW)/scan.tcl

# Keep the grid bank collar registers RVT and their pin nets free of repair buffers.
set collar [macro_pins::collar fakeram_256x128]
if {[llength [dict get $collar faults]]} {
  utl::error FLW 930 "grid bank pins break the one-cell rule: [join [dict get $collar faults] {, }]"
}
scan::swap scan_en [dict get $collar registers]
macro_pins::protect $collar
