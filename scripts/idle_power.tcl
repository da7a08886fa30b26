# ------------------------------------------------------------------------------
# idle_power.tcl    Idle against workload standard-cell power
# ------------------------------------------------------------------------------

set target_pct   15.0
set annotated_min 90.0

set odb_path build/flow/results/sky130hd/tdec/base/3_3_place_gp.odb
if {[info exists ::env(FIGURE_ODB)]} {
    set odb_path $::env(FIGURE_ODB)
}
set activity_dir build/power
if {[info exists ::env(POWER_WORK)]} {
    set activity_dir $::env(POWER_WORK)
}
set lib_dir $::env(PDK_ROOT)/sky130A/libs.ref
set liberty_files [list \
    $lib_dir/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib \
    $lib_dir/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib]
set windows {workload idle}
set inputs [concat $odb_path $liberty_files]
foreach window $windows {
    lappend inputs $activity_dir/$window.activity
}
foreach path $inputs {
    if {![file readable $path]} {
        puts "idle_power: FAIL  cannot read $path"
        exit 1
    }
}

# ------------------------------------------------------------------------------
# Design at the typical corner
# ------------------------------------------------------------------------------

foreach path $liberty_files {
    read_liberty $path
}
read_db $odb_path
set block [ord::get_db_block]

# Functional mode, so the scan controls are held at 0.
set ::env(TDEC_SCAN_FREE) 0
read_sdc constraints/tdec_func.sdc

# Buffers named clkbuf_ and marked TIMING are the clock tree. Before the tree
# is built the clocks stay ideal.
set tree_buffers 0
foreach inst [$block getInsts] {
    if {[string match clkbuf_* [$inst getName]] && [$inst getSourceType] eq "TIMING"} {
        incr tree_buffers
    }
}
if {$tree_buffers > 0} {
    set_propagated_clock [all_clocks]
}

# Parasitics
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
    set parasitics "from $::env(POWER_SPEF)"
} else {
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# ------------------------------------------------------------------------------
# Netlist names
# ------------------------------------------------------------------------------

# The activity files join hierarchy levels with dots, as the netlist does
# inside an instance name, so both sides are compared with dots only.
proc dotted {name} {
    return [string map {\\ "" / .} $name]
}

# Nets
set net_of_name [dict create]
foreach net [$block getNets] {
    dict set net_of_name [dotted [$net getName]] [string map {\\ ""} [$net getName]]
}

# Cells that the simulation models as modules (SRAMs and clock gates) show
# their pins in the activity files.
set cell_of_name [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [string map {\\ ""} [$inst getName]]
    if {[$master isBlock] || [string match *__sdlclkp_* [$master getName]]} {
        dict set cell_of_name [dotted [$inst getName]] $name
    }
}

# Flops
set flops [dict create]
foreach pin [all_registers -clock_pins -edge_triggered] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {![[$inst getMaster] isBlock]} {
        dict set flops [string map {\\ ""} [$inst getName]] 1
    }
}

# ------------------------------------------------------------------------------
# Annotation
# ------------------------------------------------------------------------------

# Activity table
proc read_activity {path} {
    set channel [open $path r]
    set header [gets $channel]
    if {![regexp {^window_ns ([0-9]+)$} $header -> window_ns] || $window_ns <= 0} {
        close $channel
        error "$path does not start with the window length"
    }
    set table [dict create]
    while {[gets $channel line] >= 0} {
        if {[llength $line] != 3} {
            close $channel
            error "$path: cannot read the line: $line"
        }
        dict set table [lindex $line 0] [lrange $line 1 2]
    }
    close $channel
    return [list $window_ns $table]
}

proc annotate {pin toggles duty seconds} {
    global annotated
    sta::set_power_pin_activity $pin [expr {$toggles / $seconds}] $duty
    dict set annotated $pin [list $toggles $duty]
}

# Annotates the driver of every net, and every cell pin, named in the table.
# Flops whose output net was renamed are found by their own instance name.
proc annotate_window {table seconds} {
    global net_of_name cell_of_name flops annotated missing
    set annotated [dict create]
    set missing [dict create]
    set matched_nets 0
    dict for {name values} $table {
        lassign $values toggles duty
        if {[dict exists $net_of_name $name]} {
            incr matched_nets
            foreach pin [sta::net_driver_pins [sta::find_net [dict get $net_of_name $name]]] {
                if {![sta::is_clock_src $pin]} {
                    annotate $pin $toggles $duty $seconds
                }
            }
        } elseif {[regexp {^(.*)\.([^.]+)$} $name -> cell port] && [dict exists $cell_of_name $cell]} {
            set pin [sta::find_pin [dict get $cell_of_name $cell]/$port]
            if {$pin ne "NULL" && $pin ne ""} {
                annotate $pin $toggles $duty $seconds
            }
        }
    }

    set annotated_flops 0
    foreach flop [dict keys $flops] {
        set outputs {}
        foreach port {Q Q_N} {
            set pin [sta::find_pin $flop/$port]
            if {$pin ne "NULL" && $pin ne ""} {
                lappend outputs $port $pin
            }
        }
        # Activity of one output, or of the register by name
        set known ""
        foreach {port pin} $outputs {
            if {[dict exists $annotated $pin]} {
                set known [concat $port [dict get $annotated $pin]]
            }
        }
        if {$known eq "" && [regexp {^(.*)\$_[A-Z0-9_]+_$} $flop -> register]} {
            set register [dotted $register]
            if {[dict exists $table $register]} {
                set known [concat Q [dict get $table $register]]
            }
        }
        if {$known eq ""} {
            dict incr missing [lindex [split $flop /] 0]
            continue
        }
        # Both outputs
        incr annotated_flops
        lassign $known known_port toggles duty
        foreach {port pin} $outputs {
            if {![dict exists $annotated $pin]} {
                annotate $pin $toggles [expr {$port eq $known_port ? $duty : 1.0 - $duty}] $seconds
            }
        }
    }
    return [list $matched_nets $annotated_flops]
}

# Power without the macros, in W
proc standard_cell_power {} {
    global block
    set scene [sta::cmd_scene]
    set groups [sta::design_power $scene]
    set macro 0.0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set instance [sta::find_instance [string map {\\ ""} [$inst getName]]]
            set macro [expr {$macro + [lindex [sta::instance_power $instance $scene] 3]}]
        }
    }
    set cells [expr {[lindex $groups 3] - $macro - [lindex $groups 23]}]
    return [list $cells [lindex $groups 7] [lindex $groups 11] [lindex $groups 15] $macro]
}

# ------------------------------------------------------------------------------
# Windows
# ------------------------------------------------------------------------------

set flop_count [dict size $flops]
set failed 0
set previous {}
foreach window $windows {
    lassign [read_activity $activity_dir/$window.activity] window_ns table
    # Clear the previous window
    foreach pin $previous {
        sta::unset_power_pin_activity $pin
    }
    lassign [annotate_window $table [expr {$window_ns * 1e-9}]] matched_nets annotated_flops
    set previous [dict keys $annotated]
    set flop_pct [expr {$flop_count ? 100.0 * $annotated_flops / $flop_count : 0.0}]
    set units [lrange [lsort -stride 2 -index 1 -integer -decreasing $missing] 0 9]
    puts [format "idle_power: %-8s %6d ns, %5d signals name %d of %d nets, %d pins set, %d of %d flops (%.1f %%)" \
        $window $window_ns [dict size $table] $matched_nets [dict size $net_of_name] [dict size $annotated] \
        $annotated_flops $flop_count $flop_pct]
    if {[llength $units] > 0} {
        puts "idle_power: $window flops without activity by unit: [join [lmap {unit count} $units {list $unit $count}] {, }]"
    }
    if {$flop_pct < $annotated_min} {
        puts [format "idle_power: FAIL  the %s activity reaches %.1f %% of the flops, at least %.0f %% needed for a figure" \
            $window $flop_pct $annotated_min]
        set failed 1
        continue
    }
    set power($window) [standard_cell_power]
    set table_of($window) $table
}
if {$failed} {
    exit 1
}

# Every clock gate that the RTL places must be closed in the idle window.
set open_gates {}
set rtl_gates 0
dict for {name cell} $cell_of_name {
    if {[dict exists $table_of(idle) $name.GCLK]} {
        incr rtl_gates
        set toggles [lindex [dict get $table_of(idle) $name.GCLK] 0]
        if {$toggles > 0} {
            lappend open_gates "$cell ($toggles toggles)"
        }
    }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

puts "idle_power: database $odb_path, tt 25 C 1.80 V, parasitics $parasitics"
puts [expr {$tree_buffers > 0 ? "idle_power: clocks propagated through $tree_buffers tree buffers" :
            "idle_power: clocks ideal, no clock tree in the database"}]
puts "idle_power: window    cells mW  sequential  combinational  clock   macros left out"
foreach window $windows {
    puts [format "idle_power: %-8s %8.3f  %10.3f  %13.3f  %6.3f  %8.3f" $window \
        {*}[lmap value $power($window) {expr {1000.0 * $value}}]]
}
set ratio [expr {100.0 * [lindex $power(idle) 0] / [lindex $power(workload) 0]}]
puts [format "FIGURE idle_power_mw %.3f" [expr {1000.0 * [lindex $power(idle) 0]}]]
puts [format "FIGURE workload_power_mw %.3f" [expr {1000.0 * [lindex $power(workload) 0]}]]
puts [format "FIGURE idle_power_pct %.2f" $ratio]
puts "idle_power: $rtl_gates clock gates of the RTL, [llength $open_gates] of them open in the idle window"
if {$rtl_gates == 0} {
    puts "idle_power: FAIL  no clock gate of the RTL found in the idle activity"
    exit 1
}
if {[llength $open_gates] > 0} {
    puts "idle_power: FAIL  clock gates open in the idle window: [join $open_gates {, }]"
    exit 1
}
if {$ratio > $target_pct} {
    puts [format "idle_power: FAIL  idle at %.2f %% of the workload, target at most %.0f %%" $ratio $target_pct]
    exit 1
}
puts [format "idle_power: pass  target at most %.0f %%" $target_pct]
