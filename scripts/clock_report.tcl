# ------------------------------------------------------------------------------
# clock_report.tcl    Clock insertion delay and skew at the sinks
# ------------------------------------------------------------------------------
#
# openroad -exit scripts/clock_report.tcl, from the project's root, with
# CLOCK_ODB naming a database with its clock tree and CLOCK_SPEF, if set,
# its extracted parasitics. Reports, at the slow corner, the arrival of the
# rising clock edge at every register and at every SRAM clock pin, by unit,
# and the offset of each SRAM from its capture registers.

if {![info exists ::env(CLOCK_ODB)] || ![file exists $::env(CLOCK_ODB)]} {
    puts "clock_report: FAIL  no database in CLOCK_ODB"
    exit 1
}
read_db $::env(CLOCK_ODB)
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8_slow.lib
set ::clock_tree_built 1
source constraints/tdec_func.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_SPEF)]} {
    read_spef $::env(CLOCK_SPEF)
} else {
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    estimate_parasitics -placement
}

# Arrivals are searched once, through the worst-slack report.
report_worst_slack -max -digits 3

proc arrival {pin} {
    set vertex [lindex [$pin vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path eq "NULL"} {
        return ""
    }
    return [expr {[$path arrival] * 1e9}]
}

# ------------------------------------------------------------------------------
# Sinks
# ------------------------------------------------------------------------------

# Unit is the first level of the instance name, worker instances included.
set groups [dict create]
set missing 0
set pclk_pins [dict create]
foreach pin [all_registers -clock pclk -clock_pins] {
    dict set pclk_pins [get_full_name $pin] 1
}
foreach pin [get_pins -hierarchical */CLK] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {![regexp {__(sdf|df|sdl|dl)} $master] || [string match *clkp* $master]} continue
    set value [arrival $pin]
    if {$value eq ""} {
        incr missing
        continue
    }
    set name [get_full_name $cell]
    regexp {^([^/]+)/} $name -> unit
    if {![info exists unit] || $unit eq $name} {
        set unit top
    }
    if {[dict exists $pclk_pins [get_full_name $pin]]} {
        dict lappend groups "pclk registers" $value
    } else {
        dict lappend groups $unit $value
        dict lappend groups "clk registers" $value
    }
    unset -nocomplain unit
}
foreach pin [get_pins -hierarchical */u_macro/clk0] {
    set value [arrival $pin]
    if {$value eq ""} {
        incr missing
        continue
    }
    dict lappend groups "SRAM clk0" $value
    set macro [lindex [split [get_full_name $pin] /] 0]
    dict set macro_clock $macro $value
}
if {$missing > 0 || [dict size $groups] == 0} {
    puts "clock_report: FAIL  $missing sinks without a clock arrival"
    exit 1
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

puts [format "%-20s %7s %7s %7s %7s %7s" group sinks min mean max spread]
foreach group [lsort [dict keys $groups]] {
    set values [dict get $groups $group]
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "%-20s %7d %7.3f %7.3f %7.3f %7.3f" $group [llength $values] $low $mean $high [expr {$high - $low}]]
}

# Each SRAM against the registers that capture its read data.
foreach macro [lsort [dict keys $macro_clock]] {
    set values {}
    foreach pin [get_pins -quiet -hierarchical $macro/p*_rdata*/CLK] {
        lappend values [arrival $pin]
    }
    if {[llength $values] == 0} continue
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "%-8s clk0 %7.3f  capture registers %7.3f  offset %7.3f" $macro \
        [dict get $macro_clock $macro] $mean [expr {[dict get $macro_clock $macro] - $mean}]]
}

set all [dict get $groups "clk registers"]
puts [format "FIGURE clk_insertion_max_ns %.3f" [tcl::mathfunc::max {*}$all]]
puts [format "FIGURE clk_register_spread_ns %.3f" \
    [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
