# ------------------------------------------------------------------------------
# report_units.tcl    Synthesized cells of tdec by unit
# ------------------------------------------------------------------------------
#
# UNITS_RESULTS names the results folder that holds 1_synth.odb and 1_2_yosys.v.

set results $::env(UNITS_RESULTS)
read_db $results/1_synth.odb
set block [ord::get_db_block]
set top [$block getName]
set dbu [$block getDbUnitsPerMicron]

# Module of each instance of the top, from the hierarchical netlist. Yosys
# names a specialized module after its instance, as tdec_siso$tdec.u_siso0.
set modules [dict create]
set channel [open $results/1_2_yosys.v r]
set in_top 0
foreach line [split [read $channel] "\n"] {
    if {[regexp {^module\s+\\?(\S+?)\s*\(} $line -> name]} {
        set in_top [expr {$name eq $top}]
    } elseif {$in_top && [regexp {^\s+\\?([A-Za-z_][\w$.\[\]]*)\s+\\?(\S+)\s*\($} $line -> module instance]} {
        if {![string match sky130_* $module]} {
            dict set modules $instance [lindex [split $module $] 0]
        }
    }
}
close $channel

# ------------------------------------------------------------------------------
# Count
# ------------------------------------------------------------------------------

set units [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set path [split [string map {\\ ""} [$inst getName]] /]
    set unit [expr {[llength $path] > 1 ? [lindex $path 0] : "(top)"}]
    set name [$master getName]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    dict incr units $unit
    foreach {key match} {flops *__*df* gates *__sdlclkp_*} {
        if {![dict exists $units $unit,$key]} {
            dict set units $unit,$key 0
        }
        if {[string match $match $name]} {
            dict incr units $unit,$key
        }
    }
    if {![dict exists $units $unit,area]} {
        dict set units $unit,area 0.0
    }
    dict set units $unit,area [expr {[dict get $units $unit,area] + $area}]
}

set names [lsort -dictionary [lmap key [dict keys $units] {
    if {[string first , $key] >= 0} continue
    set key
}]]
set line [string repeat - 78]
puts $line
puts [format "%-22s %-18s %8s %7s %6s %12s" Instance Module Cells Flops Gates "Area (um2)"]
puts $line
set total_cells 0
set total_flops 0
set total_gates 0
set total_area 0.0
foreach unit $names {
    set module [expr {[dict exists $modules $unit] ? [dict get $modules $unit] : "-"}]
    puts [format "%-22s %-18s %8d %7d %6d %12.0f" $unit $module [dict get $units $unit] \
        [dict get $units $unit,flops] [dict get $units $unit,gates] [dict get $units $unit,area]]
    incr total_cells [dict get $units $unit]
    incr total_flops [dict get $units $unit,flops]
    incr total_gates [dict get $units $unit,gates]
    set total_area [expr {$total_area + [dict get $units $unit,area]}]
}
puts $line
puts [format "%-22s %-18s %8d %7d %6d %12.0f" Total "" $total_cells $total_flops $total_gates $total_area]
puts $line
