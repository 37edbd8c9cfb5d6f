# Bank clock pins off the tree

# The tree builder would give the banks a macro tree of their own, clocked far from their registers. Their
# clock pins are taken off the net here and hung on the register tree after it is built.
global bank_clock_nets
set bank_clock_nets {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
    set clock [$inst findITerm clk]
    lappend bank_clock_nets [list $inst [$clock getNet]]
    $clock disconnect
}
utl::info FLW 930 "[llength $bank_clock_nets] bank clock pins taken off the tree"
