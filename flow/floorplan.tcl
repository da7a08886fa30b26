# ------------------------------------------------------------------------------
# floorplan.tcl    Outline of tdec from the synthesized cell area
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# The floorplan's timing repair works on wire loads of an unplaced netlist, and
# took six minutes at full size to resize six cells. It is held to the worst
# path in this session, and placement repairs the rest.
set ::env(TNS_END_PERCENT) 0

# ------------------------------------------------------------------------------
# Cell area of the scan-inserted netlist
# ------------------------------------------------------------------------------

# Scan replacement runs after the outline is made. Each flop is counted here
# at the area of the scan flop that replaces it (dfxtp becomes sdfxtp).
set cell_area 0.0
set flop_count 0
set macro_master ""
set macro_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_master $master
        incr macro_count
        continue
    }
    set scan_name [regsub {__(e?df)} [$master getName] {__s\1}]
    set scan_master [$db findMaster $scan_name]
    if {$scan_name ne [$master getName] && $scan_master ne "NULL"} {
        set master $scan_master
        incr flop_count
    }
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}
if {$macro_count != 10} {
    utl::error FLW 1 "floorplan.tcl expects 10 SRAM macros, the netlist has $macro_count"
}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# Macros are turned by 90 degrees, so the master's width is their height.
set macro_width  [expr {[$macro_master getHeight] / double($dbu)}]
set macro_height [expr {[$macro_master getWidth] / double($dbu)}]
set macro_area   [expr {10 * $macro_width * $macro_height}]

set margin       $::env(EDGE_MARGIN)
set east_channel $::env(EAST_CHANNEL_WIDTH)
set channel_plan $::env(CHANNEL_WIDTH_PLAN)
set channel_min  $::env(CHANNEL_WIDTH_MIN)
set aspect_min   $::env(CORE_ASPECT_MIN)
set aspect_max   $::env(CORE_ASPECT_MAX)
set utilization  [expr {$::env(CORE_UTILIZATION_TARGET) / 100.0}]
set site_width   0.46
set row_height   2.72

# Core width is the west margin, five columns, four channels and the east
# channel. Core height is two macro rows, their margins and the spine.
set fixed_width  [expr {$margin + 5 * $macro_width + $east_channel}]
set fixed_height [expr {2 * $margin + 2 * $macro_height}]
set total_area   [expr {$cell_area / $utilization + $macro_area}]

set channel $channel_plan
set core_width  [expr {$fixed_width + 4 * $channel}]
set core_height [expr {$total_area / $core_width}]
set rule "plan channel, spine from area"

if {$core_width / $core_height > $aspect_max} {
    set core_width [expr {sqrt($aspect_max * $total_area)}]
    set channel [expr {($core_width - $fixed_width) / 4}]
    set rule "channel narrowed to aspect $aspect_max"
    if {$channel < $channel_min} {
        set channel $channel_min
        set core_width [expr {$fixed_width + 4 * $channel}]
        set rule "least channel and aspect $aspect_max, utilization below target"
    }
    set core_height [expr {$core_width / $aspect_max}]
} elseif {$core_width / $core_height < $aspect_min} {
    set core_width [expr {sqrt($aspect_min * $total_area)}]
    set channel [expr {($core_width - $fixed_width) / 4}]
    set core_height [expr {$core_width / $aspect_min}]
    set rule "channel widened to aspect $aspect_min"
}

# Channels snap to the site and the spine to the row, so rows fill the core.
set channel [expr {max(round($channel / $site_width), ceil($channel_min / $site_width)) * $site_width}]
set spine [expr {round(($core_height - $fixed_height) / $row_height) * $row_height}]
set core_width  [expr {$fixed_width + 4 * $channel}]
set core_width  [expr {ceil($core_width / $site_width - 1e-6) * $site_width}]
set core_height [expr {$fixed_height + $spine}]
set core_height [expr {ceil($core_height / $row_height - 1e-6) * $row_height}]
if {$spine < 20 * $row_height} {
    utl::error FLW 2 "floorplan.tcl: spine of $spine um is too low for the logic"
}

# Pins sit in a ring between die and core edges.
set inset_x [expr {10 * $site_width}]
set inset_y [expr {2 * $row_height}]
set core_box [lmap value [list $inset_x $inset_y [expr {$inset_x + $core_width}] [expr {$inset_y + $core_height}]] {
    format %.3f $value
}]
set die_box [lmap value [list 0 0 [expr {$core_width + 2 * $inset_x}] [expr {$core_height + 2 * $inset_y}]] {
    format %.3f $value
}]

if {[env_var_exists_and_non_empty CORE_AREA]} {
    set core_box $::env(CORE_AREA)
    set die_box  $::env(DIE_AREA)
    lassign $core_box x0 y0 x1 y1
    set core_width  [expr {$x1 - $x0}]
    set core_height [expr {$y1 - $y0}]
    set rule "outline frozen in the flow settings"
} else {
    set ::env(CORE_AREA) $core_box
    set ::env(DIE_AREA)  $die_box
}

set free_area [expr {$core_width * $core_height - $macro_area}]

# ------------------------------------------------------------------------------
# Derivation report
# ------------------------------------------------------------------------------

set report [open $::env(REPORTS_DIR)/floorplan_outline.txt w]
foreach {label value} [list \
        "standard cells, scan flops counted"    [format "%.0f um2" $cell_area] \
        "flops counted as scan flops"           $flop_count \
        "macro footprint, 10 turned"            [format "%.2f x %.2f um, %.0f um2" $macro_width $macro_height $macro_area] \
        "utilization target"                    [format "%.1f %%" [expr {100 * $utilization}]] \
        "rule applied"                          $rule \
        "channel width (4 inner)"               [format "%.2f um" $channel] \
        "east channel, edge margins"            [format "%.2f um, %.2f um" $east_channel $margin] \
        "spine height"                          [format "%.2f um" [expr {$core_height - $fixed_height}]] \
        "core"                                  [format "%.2f x %.2f um, %.0f um2" $core_width $core_height [expr {$core_width * $core_height}]] \
        "aspect"                                [format "%.3f" [expr {$core_width / $core_height}]] \
        "core less macros"                      [format "%.0f um2" $free_area] \
        "utilization"                           [format "%.2f %%" [expr {100 * $cell_area / $free_area}]] \
        "CORE_AREA"                             $core_box \
        "DIE_AREA"                              $die_box] {
    puts $report [format "%-38s %s" $label $value]
}
close $report
puts [exec cat $::env(REPORTS_DIR)/floorplan_outline.txt]
