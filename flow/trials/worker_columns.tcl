# ------------------------------------------------------------------------------
# worker_columns.tcl    Workers under their own columns (trial, not in the flow)
# ------------------------------------------------------------------------------
#
# Trial of record 09, section 4, kept for the record: the placer's
# incremental mode skips a design whose cells are all placed (GPL-0156), and
# a full placement from these positions counts the held workers with the
# macros and blockages to more than the core (GPL-0019), so no flow stage
# sources this file. Meant to be sourced after global placement.
#
# Each worker's cells are mapped, keeping their order in x and y, from the
# box that the placer gave them into the spine under the worker's column of
# the plan (worker k under column c(k+1)). The workers are then held, and
# the other cells are placed again around them by an incremental global
# placement.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# Columns from the macros, west to east, and the spine between the rows
set macros [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set inst
}]
set mid [expr {([$core yMin] + [$core yMax]) / 2}]
set south_top 0
set north_bottom [$core yMax]
set xs {}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box yMin] < $mid} {
        set south_top [expr {max($south_top, [$box yMax])}]
        lappend xs [list [$box xMin] [$box xMax]]
    } else {
        set north_bottom [expr {min($north_bottom, [$box yMin])}]
    }
}
set xs [lsort -integer -index 0 $xs]
if {[llength $xs] != 5} {
    utl::error FLW 120 "worker_columns: [llength $xs] south macros, 5 expected"
}
set inset [expr {round(2.0 * $dbu)}]
proc gap_center {xs i} {
    return [expr {([lindex $xs $i 1] + [lindex $xs [expr {$i + 1}] 0]) / 2}]
}
set boxes {}
for {set k 0} {$k < 4} {incr k} {
    set x0 [gap_center $xs $k]
    set x1 [expr {$k < 3 ? [gap_center $xs [expr {$k + 1}]] : [$core xMax]}]
    lappend boxes [list [expr {$x0 + $inset}] [expr {$south_top + $inset}] \
                        [expr {$x1 - $inset}] [expr {$north_bottom - $inset}]]
}

# Cells of each worker
array set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {[regexp {^g_worker\\?\[(\d)\\?\]\.} [$inst getName] -> k]} {
        lappend cells($k) $inst
    }
}
proc quantile {values f} {
    set sorted [lsort -integer $values]
    return [lindex $sorted [expr {int($f * ([llength $sorted] - 1))}]]
}
for {set k 0} {$k < 4} {incr k} {
    if {![info exists cells($k)]} {
        utl::error FLW 121 "worker_columns: no cells of worker $k"
    }
    set cx {}
    set cy {}
    foreach inst $cells($k) {
        set box [$inst getBBox]
        lappend cx [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend cy [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set sx0 [quantile $cx 0.01]
    set sx1 [quantile $cx 0.99]
    set sy0 [quantile $cy 0.01]
    set sy1 [quantile $cy 0.99]
    lassign [lindex $boxes $k] tx0 ty0 tx1 ty1
    foreach inst $cells($k) x $cx y $cy {
        set box [$inst getBBox]
        set w [expr {[$box xMax] - [$box xMin]}]
        set h [expr {[$box yMax] - [$box yMin]}]
        set fx [expr {min(1.0, max(0.0, double($x - $sx0) / ($sx1 - $sx0)))}]
        set fy [expr {min(1.0, max(0.0, double($y - $sy0) / ($sy1 - $sy0)))}]
        set nx [expr {round($tx0 + $w / 2 + $fx * ($tx1 - $tx0 - $w)) - $w / 2}]
        set ny [expr {round($ty0 + $h / 2 + $fy * ($ty1 - $ty0 - $h)) - $h / 2}]
        $inst setLocation $nx $ny
        $inst setPlacementStatus FIRM
    }
    utl::info FLW 122 [format "worker_columns: worker %d, %d cells from x %.0f-%.0f y %.0f-%.0f to x %.0f-%.0f y %.0f-%.0f um" \
        $k [llength $cells($k)] [expr {$sx0 / double($dbu)}] [expr {$sx1 / double($dbu)}] \
        [expr {$sy0 / double($dbu)}] [expr {$sy1 / double($dbu)}] \
        [expr {$tx0 / double($dbu)}] [expr {$tx1 / double($dbu)}] \
        [expr {$ty0 / double($dbu)}] [expr {$ty1 / double($dbu)}]]
}

# The other cells, around the held workers
global_placement -incremental -density $::env(PLACE_DENSITY) -pad_left 0 -pad_right 0
for {set k 0} {$k < 4} {incr k} {
    foreach inst $cells($k) {
        $inst setPlacementStatus PLACED
    }
}
