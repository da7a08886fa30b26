# ------------------------------------------------------------------------------
# scan_replace.tcl    Scan flops in place of plain flops
# ------------------------------------------------------------------------------

scan_replace

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set cell_area  0.0
set macro_area 0.0
set scan_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[string match *__s*df* [$master getName]]} {
        incr scan_flops
    }
    set cell_area [expr {$cell_area + $area}]
}

set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set report [open $::env(REPORTS_DIR)/floorplan_outline.txt a]
puts $report [format "%-38s %d" "scan flops after replacement" $scan_flops]
puts $report [format "%-38s %.0f um2" "standard cells after replacement" $cell_area]
puts $report [format "%-38s %.2f %%" "utilization after replacement" [expr {100 * $cell_area / ($core_area - $macro_area)}]]
close $report
