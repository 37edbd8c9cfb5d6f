# Azov-HGE top clock trunk and register tree root
#
# The tree builder counts a partition's internal insertion into the partition's clock pin and delays every
# other sink to the latest partition register, so the top's registers came out near 1.5 ns. Here the eight
# partition clock pins are taken off the tree builder's net (pre_cts.tcl) and driven by a trunk of our own:
# from the south-west pin along the south band to the channel between the west partitions and the grid
# banks, up it to a centre point above the banks, then an H split: one branch stays in that channel and
# one crosses above the banks to the channel east of them, and each branch splits to its row pairs and rows,
# each row buffer driving a buffer beside the facing pin of its partition. No trunk net crosses the banks
# or runs in the channel between the two bank columns, which the banks' pins and the grid's logic fill:
# TR19's trunk ran there, and its global route took the nets round the banks and onto M2 and M3, the
# partition pins coming 90 to 410 ps later than estimated; TR20's row nets crossed the banks, and in a trial
# one of them came 80 ps late. The global router keeps a clock net on the clock layers only where no register
# clock pin is on it, and a partition's clock pin is one, so each partition pin hangs on a short net from a
# buffer of its own and the long nets stay on the clock layers. The top's own
# register tree stays as the tree builder made it from the pin, and delay stages go ahead of
# its root, or trunk stages ahead of the split, until the top registers' mean arrival equals the
# partitions' pin arrival plus the partition's mean internal insertion, so that top and partition
# registers are clocked together.

# The sign-off command's SDC procedures give the clock arrivals; the flow's stage SDC does not source them.
if {[info commands ::clock_arrival::edges] eq ""} { source /opt/signoff/sdc.tcl }

namespace eval clock_trunk {
    variable cell BUFx16f_ASAP7_75t_L
    variable delay_cell BUFx4_ASAP7_75t_R
    variable step_um 80.0
    variable bank_master fakeram_256x128
    variable pin_gap_um 2.0
    variable count 0
}

proc clock_trunk::dbu {} { return [[ord::get_db_block] getDbUnitsPerMicron] }

# Create a buffer at (x, y) in um whose input is net; returns its output net.
proc clock_trunk::buffer {net x y {cell ""}} {
    variable count
    if {$cell eq ""} { set cell $::clock_trunk::cell }
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} { utl::error FLW 950 "clock trunk: no master $cell" }
    set name clktrunk_[incr count]
    set inst [odb::dbInst_create $block $master $name]
    set out [odb::dbNet_create $block ${name}_clk]
    $out setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $out
    set dbu [clock_trunk::dbu]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    return $out
}

# Repeated line from net along a list of points in um; a buffer every step along the way and one at the end.
# Returns the last output net.
proc clock_trunk::line {net points} {
    variable step_um
    set out $net
    lassign [lindex $points 0] x0 y0
    set carried 0.0
    foreach point [lrange $points 1 end] {
        lassign $point x1 y1
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        set at [expr {$step_um - $carried}]
        while {$at < $length - 1e-6} {
            set f [expr {$at / $length}]
            set out [clock_trunk::buffer $out [expr {$x0 + $f * ($x1 - $x0)}] [expr {$y0 + $f * ($y1 - $y0)}]]
            set at [expr {$at + $step_um}]
        }
        set carried [expr {$length - ($at - $step_um)}]
        set x0 $x1
        set y0 $y1
    }
    return [clock_trunk::buffer $out $x0 $y0]
}

# The late rising arrival in ps at a pin, at one corner; empty where the clock does not reach.
proc clock_trunk::arrival {pin corner} {
    sta::worst_slack_cmd max
    set vertex [lindex [[get_pins $pin] vertices] 0]
    set found [::clock_arrival::edges $vertex rise max]
    set key [list clk $corner rise]
    if {![dict exists $found $key]} { return "" }
    return [expr {[dict get $found $key] * 1e12}]
}

# The partition's mean register clock arrival at the slow corner, in ps, which the abstract writes beside
# its slow view; the view's own min and max clock tree paths are logged beside it.
proc clock_trunk::partition_insertion {} {
    set lib ""
    foreach file $::env(WC_LIB_FILES) {
        if {[string match *hge_level*.lib $file]} { set lib $file }
    }
    if {$lib eq ""} { utl::error FLW 951 "clock trunk: no hge_level view in WC_LIB_FILES" }
    set handle [open $lib]
    set text [read $handle]
    close $handle
    if {![regexp {time_unit\s*:\s*"1ps"} $text]} { utl::error FLW 952 "clock trunk: $lib is not in ps" }
    set paths {}
    foreach kind {min_clock_tree_path max_clock_tree_path} {
        set at [string first "timing_type : $kind" $text]
        if {$at < 0 || ![regexp {cell_rise[^\{]*\{[^\}]*values\s*\(\s*"([^",]*)"} [string range $text $at [expr {$at + 400}]] -> value]} {
            utl::error FLW 953 "clock trunk: no $kind in $lib"
        }
        lappend paths $value
    }
    set clock_file [file rootname $lib].clock
    if {![file exists $clock_file]} { utl::error FLW 954 "clock trunk: $clock_file is missing" }
    set handle [open $clock_file]
    set found [regexp {register_mean_latency_ps\s+([-0-9.]+)} [read $handle] -> mean]
    close $handle
    if {!$found} { utl::error FLW 955 "clock trunk: no register_mean_latency_ps in $clock_file" }
    utl::info FLW 952 [format "clock trunk: partition clock tree paths %.1f to %.1f ps, register mean %.1f ps" \
        [lindex $paths 0] [lindex $paths 1] $mean]
    return $mean
}

# The trunk to the partitions. Returns the centre net.
proc clock_trunk::build {partition_pins} {
    set block [ord::get_db_block]
    set dbu [clock_trunk::dbu]
    set port [$block findBTerm clk]
    set port_net [$port getNet]
    set box [$port getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set py [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set pins {}
    foreach entry $partition_pins {
        set iterm [[lindex $entry 0] findITerm clk]
        lassign [$iterm getAvgXY] ok x y
        lappend pins [list $iterm [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
    if {[llength $pins] != 8} { utl::error FLW 961 "clock trunk: [llength $pins] partition clock pins, expected 8" }
    set pins [lsort -real -index 2 $pins]
    set west_x [tcl::mathfunc::min {*}[lmap pin $pins {lindex $pin 1}]]
    set east_x [tcl::mathfunc::max {*}[lmap pin $pins {lindex $pin 1}]]
    set bank_lo $east_x
    set bank_hi $west_x
    set bank_top 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $::clock_trunk::bank_master} {
            set b [$inst getBBox]
            set bank_lo [expr {min($bank_lo, [$b xMin] / double($dbu))}]
            set bank_hi [expr {max($bank_hi, [$b xMax] / double($dbu))}]
            set bank_top [expr {max($bank_top, [$b yMax] / double($dbu))}]
        }
    }

    # the middle of the channel on each side between the partition pins and the grid banks
    if {$bank_lo <= $west_x || $bank_hi >= $east_x} { utl::error FLW 965 "clock trunk: no channel between the partition pins at x $west_x and $east_x and the grid banks at x $bank_lo to $bank_hi" }
    set side_x [dict create west [expr {($west_x + $bank_lo) / 2.0}] east [expr {($bank_hi + $east_x) / 2.0}]]
    set rows {}
    foreach {a b} $pins { lappend rows [expr {([lindex $a 2] + [lindex $b 2]) / 2}] }
    set south [expr {([lindex $rows 0] + [lindex $rows 1]) / 2}]
    set north [expr {([lindex $rows 2] + [lindex $rows 3]) / 2}]
    set centre [expr {($south + $north) / 2}]
    if {$centre <= $bank_top} { utl::error FLW 964 "clock trunk: the centre at y $centre is not above the grid banks (y $bank_top)" }
    set core [$block getCoreArea]
    set band_y [expr {[$core yMin] / double($dbu) + 15.12}]

    # south band, west channel, centre; the centre net feeds both branches, which the balance delays together
    set wx [dict get $side_x west]
    set net [clock_trunk::line $port_net [list [list $px $py] [list $px $band_y] [list $wx $band_y] [list $wx $centre]]]
    set centre_net $net
    # each branch: its side, row pairs, rows and the buffer beside each pin
    foreach side {west east} {
        set sx [dict get $side_x $side]
        set side_net [clock_trunk::buffer $centre_net $sx $centre]
        foreach pair [list [list $south [lrange $rows 0 1] [lrange $pins 0 3]] [list $north [lrange $rows 2 3] [lrange $pins 4 7]]] {
            lassign $pair pair_y pair_rows pair_pins
            set mid [clock_trunk::buffer $side_net $sx [expr {($centre + $pair_y) / 2}]]
            set pair_net [clock_trunk::buffer $mid $sx $pair_y]
            foreach row_y $pair_rows {a b} $pair_pins {
                set row_net [clock_trunk::buffer $pair_net $sx $row_y]
                foreach pin [list $a $b] {
                    lassign $pin iterm pin_x pin_y
                    if {($side eq "west") != ($pin_x < $sx)} continue
                    set dir [expr {$pin_x < $sx ? 1.0 : -1.0}]
                    set pin_net [clock_trunk::buffer $row_net [expr {$pin_x + $dir * $::clock_trunk::pin_gap_um}] $pin_y]
                    $iterm connect $pin_net
                }
            }
        }
    }
    utl::info FLW 962 [format "clock trunk: %d buffers, up x %.1f, split at y %.1f to x %.1f and %.1f (pins at %.1f and %.1f, banks %.1f to %.1f, top %.1f)" \
        $::clock_trunk::count $wx $centre [dict get $side_x west] [dict get $side_x east] $west_x $east_x $bank_lo $bank_hi $bank_top]
    return $centre_net
}

# The first cell of the tree builder's register tree: the load of the clk port that is not the trunk.
proc clock_trunk::tree_root {trunk_first} {
    set block [ord::get_db_block]
    set loads {}
    foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getInst] ne $trunk_first} { lappend loads [$iterm getInst] }
    }
    if {[llength $loads] != 1 || ![string match BUF* [[[lindex $loads 0] getMaster] getName]]} {
        utl::error FLW 956 "clock trunk: the clk port drives [llength $loads] cells besides the trunk, expected one tree buffer"
    }
    return [lindex $loads 0]
}

# Put a stage of the given cell between a net and the given input pins on it, at a point in um. Returns
# the new buffer.
proc clock_trunk::stage {net loads x y cell} {
    set out [clock_trunk::buffer $net $x $y $cell]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $out
    }
    return [[ord::get_db_block] findInst clktrunk_$::clock_trunk::count]
}

# The input pins on a net.
proc clock_trunk::loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    return $loads
}

# Balance the top's registers against the partitions' registers at the slow corner: the top registers' mean
# arrival should equal the partition pins' mean arrival plus the partition's mean internal insertion. Where
# the top registers are early, delay stages go ahead of their tree's root; where they are late, trunk
# stages go in at the centre, ahead of the H split, so that all eight pins move together. Stops within
# half a stage or at max_stages.
proc clock_trunk::balance {root centre_net partition_pins insertion max_stages} {
    set dbu [clock_trunk::dbu]
    set centre_driver [[ord::get_db_block] findInst [string range [$centre_net getName] 0 end-4]]
    lassign [$centre_driver getLocation] cx cy
    set register_stages 0
    set trunk_stages 0
    while {1} {
        estimate_parasitics -placement
        set pin_arrivals [lmap entry $partition_pins {clock_trunk::arrival [[lindex $entry 0] getName]/clk WC}]
        set pin_mean [expr {[tcl::mathop::+ {*}$pin_arrivals] / [llength $pin_arrivals]}]
        lassign [::clock_arrival::measure clk] name pins means
        set register_mean [expr {[dict get $means WC] * 1e12}]
        set target [expr {$pin_mean + $insertion}]
        set short [expr {$target - $register_mean}]
        utl::info FLW 958 [format "clock trunk: partition pins %.1f to %.1f ps (mean %.1f), top registers mean %.1f, target %.1f; %d register stages, %d trunk stages" \
            [tcl::mathfunc::min {*}$pin_arrivals] [tcl::mathfunc::max {*}$pin_arrivals] $pin_mean $register_mean $target $register_stages $trunk_stages]
        if {$register_stages + $trunk_stages >= $max_stages} break
        if {$short > 10.0 && $trunk_stages == 0} {
            set net [[$root findITerm A] getNet]
            lassign [$root getLocation] rx ry
            set root [clock_trunk::stage $net [list [$root findITerm A]] [expr {$rx / double($dbu)}] [expr {$ry / double($dbu)}] $::clock_trunk::delay_cell]
            incr register_stages
        } elseif {$short < -25.0 && $register_stages == 0} {
            set stage [clock_trunk::stage $centre_net [clock_trunk::loads $centre_net] [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}] $::clock_trunk::cell]
            set centre_net [[$stage findITerm Y] getNet]
            incr trunk_stages
        } else {
            break
        }
    }
    if {abs($short) > 25.0} {
        utl::warn FLW 959 [format "clock trunk: top registers %.1f ps off the target after %d stages" [expr {-$short}] [expr {$register_stages + $trunk_stages}]]
    }
}
