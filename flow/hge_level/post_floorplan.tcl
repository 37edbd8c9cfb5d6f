# Scan swap and bank collars

source $::env(HGE_ROOT)/flow/common/scan.tcl
source $::env(HGE_ROOT)/flow/common/macro_pins.tcl

# find the registers at the bank pins
set collar [macro_pins::collar fakeram_256x64]
foreach fault [dict get $collar faults] {
    utl::warn FLW 921 "one-cell rule: $fault"
}

# swap every flop, bank registers to RVT
scan::swap scan_en [dict get $collar registers]

# Hold repair must not put a buffer between a bank register and its pin, so the collar nets are held.
# The bank's clock lead, built with the tree, gives those pins their hold margin instead.
macro_pins::protect $collar
