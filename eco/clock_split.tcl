# ------------------------------------------------------------------------------
# clock_split.tcl    Clock nets with slow sinks split after routing
# ------------------------------------------------------------------------------
#
# Sourced by eco/edit.tcl, with the routed parasitics read. Routing lengthens
# clock nets: in run 89 the root of the APB registers' gated clock drove
# 5 mm of wire to eleven buffers, whose inputs saw 1.8 ns of slew at the slow
# corner, and those registers came 1.2 ns after the mean of the pclk port
# registers. A clock buffer's output net with a sink slower than
# clock_split_limit (ns, slow corner; 0.18 as in flow/clock_slew.tcl) is
# split once: its loads are parted at the median of the longer side of
# their box, the half farther from the buffer gets a copy of the buffer on
# the same input net, placed at that half's centre, and the buffer stays
# where it is. Both halves keep the depth of the tree. The trunk drivers,
# taps and the input buffers are left as built. Sets clock_split_count.
# The kit-update ECO leaves the clock tree frozen and does not source it.

if {![info exists clock_split_limit]} {
    set clock_split_limit 0.18
}

proc clock_split_slew {iterm} {
    set pin [get_pins -quiet [$iterm getName /]]
    if {$pin eq ""} {
        puts "clock_split: FAIL  no timing pin for [$iterm getName /]"
        exit 1
    }
    set slew [get_property $pin slew_max]
    if {$slew eq "" || ![string is double -strict $slew]} {
        puts "clock_split: FAIL  no slew at [$iterm getName /]"
        exit 1
    }
    return $slew
}

proc clock_split_centre {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    return [list [expr {round($x / [llength $points])}] [expr {round($y / [llength $points])}]]
}

set block [ord::get_db_block]
set split {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {__clkbuf_[0-9]+$} [$master getName]]
        || [regexp {^(clk|pclk)_(input_buffer|trunk_|tap_)} [$inst getName]]} {
        continue
    }
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
        continue
    }
    set loads {}
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $x $y $iterm]
        set worst [expr {max($worst, [clock_split_slew $iterm])}]
    }
    if {[llength $loads] >= 2 && $worst > $clock_split_limit} {
        lappend split [list $inst $loads $worst]
    }
}

set clock_split_count 0
foreach item $split {
    lassign $item buffer loads worst
    set xs [lmap load $loads {lindex $load 0}]
    set ys [lmap load $loads {lindex $load 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -integer -index $axis $loads]
    set half [expr {[llength $sorted] / 2}]
    set low  [lrange $sorted 0 [expr {$half - 1}]]
    set high [lrange $sorted $half end]
    # The half whose centre lies farther from the buffer moves.
    set origin [lrange [[$buffer findITerm X] getAvgXY] 1 2]
    set distance {}
    foreach part [list $low $high] {
        lassign [clock_split_centre $part] x y
        lappend distance [expr {abs($x - [lindex $origin 0]) + abs($y - [lindex $origin 1])}]
    }
    set moved [expr {[lindex $distance 1] >= [lindex $distance 0] ? $high : $low}]

    set name [$buffer getName]_split
    if {[$block findInst $name] ne "NULL" || [$block findNet ${name}_net] ne "NULL"} {
        puts "clock_split: FAIL  $name is taken"
        exit 1
    }
    set clone [odb::dbInst_create $block [$buffer getMaster] $name]
    set clone_net [odb::dbNet_create $block ${name}_net]
    $clone_net setSigType CLOCK
    [$clone findITerm A] connect [[$buffer findITerm A] getNet]
    [$clone findITerm X] connect $clone_net
    foreach load $moved {
        set iterm [lindex $load 2]
        $iterm disconnect
        $iterm connect $clone_net
    }
    lassign [clock_split_centre $moved] x y
    set master [$clone getMaster]
    $clone setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $clone setPlacementStatus PLACED
    puts [format "clock_split: %s (%.3f ns) split, %d of %d loads to %s" \
        [$buffer getName] $worst [llength $moved] [llength $loads] $name]
    incr clock_split_count
}
