# ------------------------------------------------------------------------------
# clock_gates.tcl    Unit clock gates on the spine
# ------------------------------------------------------------------------------

# Each unit gate sits on the centre line of the spine, below the middle of the
# registers that it clocks, so that the tree reaches the gates along the spine
# and builds each unit's own tree below its gate.
set block [ord::get_db_block]

set south_top    0
set north_bottom [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMin] < [[$block getDieArea] yMax] / 2} {
        set south_top [expr {max($south_top, [$box yMax])}]
    } else {
        set north_bottom [expr {min($north_bottom, [$box yMin])}]
    }
}
set spine_y [expr {($south_top + $north_bottom) / 2}]

# ------------------------------------------------------------------------------
# Move each gate
# ------------------------------------------------------------------------------

set gates [get_cells -hierarchical {u_clkrst/u_*_gate/u_cell u_clkrst/g_worker*u_worker_gate/u_cell}]
if {[llength $gates] != 8} {
    utl::error FLW 60 "expected 8 unit clock gates, found [llength $gates]"
}

foreach gate $gates {
    set inst [sta::sta_to_db_inst $gate]
    set net  [[$inst findITerm GCLK] getNet]
    set sum_x 0
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set sum_x [expr {$sum_x + [lindex [$iterm getAvgXY] 1]}]
        incr count
    }
    if {$count == 0} {
        utl::error FLW 61 "unit clock gate [$inst getName] drives nothing"
    }
    set x [expr {$sum_x / $count}]
    $inst setLocation $x [expr {$spine_y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
    utl::info FLW 62 "[$inst getName] at x [expr {$x / 1000.0}] um, $count loads"
}
