# ------------------------------------------------------------------------------
# utilization.tcl    Utilization by the specification's rule, and its outline
# ------------------------------------------------------------------------------

set tolerance_points 2.0

set odb_path build/flow/results/sky130hd/tdec/base/3_3_place_gp.odb
if {[info exists ::env(FIGURE_ODB)]} {
    set odb_path $::env(FIGURE_ODB)
}
set config_path flow/config.mk
if {[info exists ::env(FLOW_CONFIG)]} {
    set config_path $::env(FLOW_CONFIG)
}
foreach path [list $odb_path $config_path] {
    if {![file readable $path]} {
        puts "utilization: FAIL  cannot read $path"
        exit 1
    }
}

# The settings file includes one file for each stage, next to it.
set settings [dict create]
set config_files [list $config_path]
while {[llength $config_files] > 0} {
    set config_files [lassign $config_files path]
    set channel [open $path r]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
            dict set settings $name $value
        } elseif {[regexp {^include\s+\$\(FLOW_DIR\)/(\S+)} $line -> included]} {
            lappend config_files [file join [file dirname $path] $included]
        }
    }
    close $channel
}
foreach name {CORE_UTILIZATION_TARGET CORE_ASPECT_MIN CORE_ASPECT_MAX CHANNEL_WIDTH_PLAN
              CHANNEL_WIDTH_MIN EAST_CHANNEL_WIDTH EDGE_MARGIN} {
    if {![dict exists $settings $name] || ![string is double -strict [dict get $settings $name]]} {
        puts "utilization: FAIL  no number for $name in $config_path"
        exit 1
    }
    set [string tolower $name] [dict get $settings $name]
}

read_db $odb_path
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Areas
# ------------------------------------------------------------------------------

# Buffers that placement, repair and the clock tree insert are marked TIMING.
# Leaving them out gives the scan-inserted netlist of the rule.
set netlist_area  0.0
set inserted_area 0.0
set macro_area    0.0
set macro_count   0
set macro_width   0.0
set macro_height  0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set box [$inst getBBox]
        set macro_width  [expr {[$box getDX] / double($dbu)}]
        set macro_height [expr {[$box getDY] / double($dbu)}]
        set macro_area   [expr {$macro_area + $macro_width * $macro_height}]
        incr macro_count
        continue
    }
    if {[$master isFiller] || [$master isEndCap] || [$master getType] eq "CORE_WELLTAP"
        || [string match *decap* [$master getName]]} {
        continue
    }
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[$inst getSourceType] eq "TIMING"} {
        set inserted_area [expr {$inserted_area + $area}]
    } else {
        set netlist_area [expr {$netlist_area + $area}]
    }
}
if {$netlist_area == 0.0 || $macro_count == 0} {
    puts "utilization: FAIL  $odb_path has [format %.0f $netlist_area] um2 of cells and $macro_count macros"
    exit 1
}

set core        [$block getCoreArea]
set core_width  [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set free_area   [expr {$core_width * $core_height - $macro_area}]
set netlist_pct  [expr {100.0 * $netlist_area / $free_area}]
set database_pct [expr {100.0 * ($netlist_area + $inserted_area) / $free_area}]

# ------------------------------------------------------------------------------
# Outline at the target for the measured area
# ------------------------------------------------------------------------------

# The macros are placed turned, so their placed box gives the column width and
# the row height. The rule follows flow/floorplan.tcl.
set site_width   0.46
set row_height   2.72
set target       [expr {$core_utilization_target / 100.0}]
set fixed_width  [expr {$edge_margin + 5 * $macro_width + $east_channel_width}]
set fixed_height [expr {2 * $edge_margin + 2 * $macro_height}]
set total_area   [expr {$netlist_area / $target + $macro_area}]

set channel_width $channel_width_plan
set outline_width [expr {$fixed_width + 4 * $channel_width}]
set outline_height [expr {$total_area / $outline_width}]
if {$outline_width / $outline_height > $core_aspect_max} {
    set outline_width [expr {max(sqrt($core_aspect_max * $total_area), $fixed_width + 4 * $channel_width_min)}]
    set outline_height [expr {$outline_width / $core_aspect_max}]
} elseif {$outline_width / $outline_height < $core_aspect_min} {
    set outline_width [expr {sqrt($core_aspect_min * $total_area)}]
    set outline_height [expr {$outline_width / $core_aspect_min}]
}
set channel_width [expr {($outline_width - $fixed_width) / 4}]
set channel_width [expr {max(round($channel_width / $site_width), ceil($channel_width_min / $site_width)) * $site_width}]
set spine_height  [expr {round(($outline_height - $fixed_height) / $row_height) * $row_height}]
set outline_width  [expr {ceil(($fixed_width + 4 * $channel_width) / $site_width - 1e-6) * $site_width}]
set outline_height [expr {ceil(($fixed_height + $spine_height) / $row_height - 1e-6) * $row_height}]

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

puts "utilization: database $odb_path"
puts [format "utilization: core %.2f x %.2f um less %d macros of %.2f x %.2f um, %.0f um2 free" \
    $core_width $core_height $macro_count $macro_width $macro_height $free_area]
puts [format "utilization: scan-inserted netlist %.0f um2, inserted by the flow %.0f um2" $netlist_area $inserted_area]
puts [format "utilization: at %.0f %% the cells give channels of %.2f um and a spine of %.2f um" \
    $core_utilization_target $channel_width $spine_height]
puts [format "FIGURE utilization_pct %.2f" $netlist_pct]
puts [format "FIGURE utilization_database_pct %.2f" $database_pct]
puts [format "FIGURE outline_width_um %.2f" $outline_width]
puts [format "FIGURE outline_height_um %.2f" $outline_height]
puts [format "FIGURE outline_aspect %.3f" [expr {$outline_width / $outline_height}]]
if {abs($netlist_pct - $core_utilization_target) > $tolerance_points} {
    puts [format "utilization: FAIL  %.2f %% against %.0f %% within %.0f points" \
        $netlist_pct $core_utilization_target $tolerance_points]
    exit 1
}
puts [format "utilization: pass  target %.0f %% within %.0f points" $core_utilization_target $tolerance_points]
