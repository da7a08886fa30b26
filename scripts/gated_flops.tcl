# ------------------------------------------------------------------------------
# gated_flops.tcl    Share of flops behind clock gates
# ------------------------------------------------------------------------------

set target_pct 90.0

set odb_path build/flow/results/sky130hd/tdec/base/3_3_place_gp.odb
if {[info exists ::env(FIGURE_ODB)]} {
    set odb_path $::env(FIGURE_ODB)
}
set lib_dir $::env(PDK_ROOT)/sky130A/libs.ref
set liberty_files [list \
    $lib_dir/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib \
    $lib_dir/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib]
foreach path [concat $odb_path $liberty_files] {
    if {![file readable $path]} {
        puts "gated_flops: FAIL  cannot read $path"
        exit 1
    }
}

foreach path $liberty_files {
    read_liberty $path
}
read_db $odb_path
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Clock source of a net
# ------------------------------------------------------------------------------

# Walks back from a clock net through buffers and inverters. The result is
# "gate", or the port or cell pin where the walk stopped.
set source_of_net [dict create]
set repeater_of_master [dict create]

proc is_repeater {master_name} {
    global repeater_of_master
    if {![dict exists $repeater_of_master $master_name]} {
        set cell [get_lib_cells -quiet */$master_name]
        set repeater [expr {[llength $cell] == 1 && ([$cell is_buffer] || [$cell is_inverter])}]
        dict set repeater_of_master $master_name $repeater
    }
    return [dict get $repeater_of_master $master_name]
}

proc clock_source {net} {
    global source_of_net
    if {$net eq "NULL"} {
        return "unconnected"
    }
    if {[dict exists $source_of_net $net]} {
        return [dict get $source_of_net $net]
    }
    set source "undriven"
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set source "port [$bterm getName]"
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} {
            continue
        }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sky130_fd_sc_hd__s?dlclkp_[0-9]+$} $master] && [[$iterm getMTerm] getName] eq "GCLK"} {
            set source "gate"
        } elseif {[is_repeater $master]} {
            set input_net "NULL"
            foreach pin [$inst getITerms] {
                if {[$pin getIoType] eq "INPUT" && [$pin getSigType] eq "SIGNAL"} {
                    set input_net [$pin getNet]
                }
            }
            set source [clock_source $input_net]
        } else {
            set source "cell $master/[[$iterm getMTerm] getName]"
        }
    }
    dict set source_of_net $net $source
    return $source
}

# ------------------------------------------------------------------------------
# Flops and their clocks
# ------------------------------------------------------------------------------

# Edge-triggered standard cells only. Clock gates and lockup latches are
# level-sensitive, so they fall out here and are counted apart.
set flop_count   0
set gated_count  0
set ungated      [dict create]
set sources      [dict create]
foreach pin [all_registers -clock_pins -edge_triggered] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst  [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    incr flop_count
    set source [clock_source [$iterm getNet]]
    if {$source eq "gate"} {
        incr gated_count
        continue
    }
    set name [$inst getName]
    set unit top
    if {[regexp {^((?:[^/\\]|\\.)+)/} $name -> prefix]} {
        set unit [string map {\\ ""} $prefix]
    }
    dict incr ungated $unit
    dict set sources $unit $source 1
}

set gate_count  0
set latch_count 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^sky130_fd_sc_hd__s?dlclkp_[0-9]+$} $master]} {
        incr gate_count
    } elseif {[regexp {^sky130_fd_sc_hd__dl[xr]} $master]} {
        incr latch_count
    }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

if {$flop_count == 0} {
    puts "gated_flops: FAIL  no flops in $odb_path"
    exit 1
}
set share [expr {100.0 * $gated_count / $flop_count}]
puts [format "gated_flops: database %s" $odb_path]
puts [format "gated_flops: %d flops, %d behind gates, %d clock gates, %d latches left out as lockups" \
    $flop_count $gated_count $gate_count $latch_count]
foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $ungated] {
    puts [format "gated_flops: ungated %-24s %6d  clock from %s" $unit $count [join [dict keys [dict get $sources $unit]] ", "]]
}
puts [format "FIGURE gated_flop_pct %.2f" $share]
if {$share < $target_pct} {
    puts [format "gated_flops: FAIL  %.2f %% of flops behind gates, target at least %.0f %%" $share $target_pct]
    exit 1
}
puts [format "gated_flops: pass  target at least %.0f %%" $target_pct]
