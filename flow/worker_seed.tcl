# ------------------------------------------------------------------------------
# worker_seed.tcl    Start positions of the workers, one to a column
# ------------------------------------------------------------------------------

# The quadratic start of the global placer lays the four workers side by side
# with overlaps that the density spreading keeps, and the spine's horizontal
# tracks run out where two workers overlap. The placer therefore runs its
# quadratic start alone, each worker is then moved, in the order of its cells
# in x and y, into the stretch of the spine under one of columns c1 to c4
# (west to east in the order of the quadratic start), and the other cells
# are scaled from the quadratic start onto the whole spine. The flow's own
# placement then starts from these positions instead of the core's centre.

if {[info commands ::tdec_stock_global_placement] eq ""} {
    rename ::global_placement ::tdec_stock_global_placement
}

proc ::tdec_rank_map {values low high} {
    set order [lsort -integer -indices $values]
    set count [llength $values]
    set mapped [lrepeat $count 0]
    set rank 0
    foreach index $order {
        lset mapped $index [expr {round($low + ($rank + 0.5) / $count * ($high - $low))}]
        incr rank
    }
    return $mapped
}

proc ::global_placement {args} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set core  [$block getCoreArea]
    set scale $::env(WORKER_SEED_SCALE)

    # Quadratic start alone
    set density_args {}
    foreach option {-density -pad_left -pad_right} {
        set at [lsearch -exact $args $option]
        if {$at >= 0} {
            lappend density_args $option [lindex $args [expr {$at + 1}]]
        }
    }
    ::tdec_stock_global_placement -skip_nesterov_place -force_center_initial_place {*}$density_args

    # Spine between the macro rows, and the columns' edges
    set south_top [$core yMin]
    set north_bottom [$core yMax]
    set mid [expr {([$core yMin] + [$core yMax]) / 2}]
    set columns {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {[$box yMin] < $mid} {
            set south_top [expr {max($south_top, [$box yMax])}]
            lappend columns [list [$box xMin] [$box xMax]]
        } else {
            set north_bottom [expr {min($north_bottom, [$box yMin])}]
        }
    }
    set columns [lsort -integer -index 0 $columns]
    if {[llength $columns] != 5} {
        utl::error FLW 130 "worker_seed: [llength $columns] south macros, 5 expected"
    }

    # Cells by worker
    set movable {}
    array set worker_cells {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$inst isFixed] || [$master getType] ne "CORE"} continue
        if {[regexp {^g_worker\\?\[(\d)\\?\]\.} [$inst getName] -> k]} {
            lappend worker_cells($k) $inst
        } else {
            lappend movable $inst
        }
    }

    # Workers west to east by the quadratic start
    set centres {}
    for {set k 0} {$k < 4} {incr k} {
        if {![info exists worker_cells($k)]} {
            utl::error FLW 131 "worker_seed: no cells of worker $k"
        }
        set sum 0.0
        foreach inst $worker_cells($k) {
            set sum [expr {$sum + [lindex [$inst getLocation] 0]}]
        }
        lappend centres [list $k [expr {$sum / [llength $worker_cells($k)]}]]
    }
    set order [lmap pair [lsort -real -index 1 $centres] {lindex $pair 0}]

    # Each worker into the stretch between the channel centres beside its
    # column, shrunk about its centre by the scale
    set y_centre [expr {($south_top + $north_bottom) / 2.0}]
    set y_half [expr {($north_bottom - $south_top) / 2.0 * $scale}]
    set column 1
    foreach k $order {
        set x0 [expr {([lindex $columns [expr {$column - 1}] 1] + [lindex $columns $column 0]) / 2.0}]
        set x1 [expr {$column < 4 ? ([lindex $columns $column 1] + [lindex $columns [expr {$column + 1}] 0]) / 2.0 : [$core xMax]}]
        set x_centre [expr {($x0 + $x1) / 2.0}]
        set x_half [expr {($x1 - $x0) / 2.0 * $scale}]
        set xs [lmap inst $worker_cells($k) {lindex [$inst getLocation] 0}]
        set ys [lmap inst $worker_cells($k) {lindex [$inst getLocation] 1}]
        set new_xs [::tdec_rank_map $xs [expr {$x_centre - $x_half}] [expr {$x_centre + $x_half}]]
        set new_ys [::tdec_rank_map $ys [expr {$y_centre - $y_half}] [expr {$y_centre + $y_half}]]
        foreach inst $worker_cells($k) x $new_xs y $new_ys {
            $inst setLocation $x $y
        }
        utl::info FLW 132 [format "worker_seed: worker %d, %d cells at x %.0f to %.0f um" $k \
            [llength $worker_cells($k)] [expr {($x_centre - $x_half) / $dbu}] [expr {($x_centre + $x_half) / $dbu}]]
        incr column
    }

    # Other cells scaled from the quadratic start onto the spine
    set xs [lmap inst $movable {lindex [$inst getLocation] 0}]
    set ys [lmap inst $movable {lindex [$inst getLocation] 1}]
    set sorted_xs [lsort -integer $xs]
    set sorted_ys [lsort -integer $ys]
    set count [llength $movable]
    set sx0 [lindex $sorted_xs [expr {int(0.02 * $count)}]]
    set sx1 [lindex $sorted_xs [expr {int(0.98 * $count)}]]
    set sy0 [lindex $sorted_ys [expr {int(0.02 * $count)}]]
    set sy1 [lindex $sorted_ys [expr {int(0.98 * $count)}]]
    set tx0 [expr {[$core xMin] + 0.02 * ([$core xMax] - [$core xMin])}]
    set tx1 [expr {[$core xMax] - 0.02 * ([$core xMax] - [$core xMin])}]
    set ty0 [expr {$y_centre - $y_half}]
    set ty1 [expr {$y_centre + $y_half}]
    foreach inst $movable x $xs y $ys {
        set fx [expr {min(1.0, max(0.0, double($x - $sx0) / max(1, $sx1 - $sx0)))}]
        set fy [expr {min(1.0, max(0.0, double($y - $sy0) / max(1, $sy1 - $sy0)))}]
        $inst setLocation [expr {round($tx0 + $fx * ($tx1 - $tx0))}] [expr {round($ty0 + $fy * ($ty1 - $ty0))}]
    }

    # The flow's placement from these positions
    set flow_args [lsearch -all -inline -not -exact $args -force_center_initial_place]
    ::tdec_stock_global_placement -skip_initial_place {*}$flow_args
}
