# ------------------------------------------------------------------------------
# clock_balance.tcl    Delay buffers that balance the clock tree branches
# ------------------------------------------------------------------------------

# The tree builder builds each listed net on its own, so a branch through a
# clock gate is never balanced against its free siblings. Early branches get
# delay buffers at their root, in passes from the leaves up: the two pclk
# gates against each other, the free registers of each gated net against
# its gated ones, each SRAM against its capture registers, each trunk tap
# against the latest unit, and pclk against clk. pclk is balanced because one tester clock drives both clocks
# in scan shift, where their crossings are timed.

set block [ord::get_db_block]

set_propagated_clock [all_clocks]

proc clock_is_repeater {master} {
    return [regexp {__(clk)?(buf|inv)_[0-9]+$} $master]
}

proc clock_output_net {inst} {
    set master [[$inst getMaster] getName]
    if {[string match *__sdlclkp_* $master]} {
        return [[$inst findITerm GCLK] getNet]
    }
    return [[$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]] getNet]
}

# Register clock pins below a net, through repeaters and clock gates, and
# whether a clock gate was passed on the way.
proc clock_subtree {net} {
    set pins {}
    set gated 0
    # A buffer that drives nothing has no output net.
    if {$net eq "NULL"} {
        return [list $pins $gated]
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[clock_is_repeater $master] || [string match *__sdlclkp_* $master]} {
            lassign [clock_subtree [clock_output_net $inst]] below below_gated
            lappend pins {*}$below
            set gated [expr {$gated || $below_gated || [string match *__sdlclkp_* $master]}]
        } elseif {![[$inst getMaster] isBlock]} {
            lappend pins [$iterm getName /]
        }
    }
    return [list $pins $gated]
}

proc clock_mean_arrival {pins} {
    set sum 0.0
    set count 0
    foreach name $pins {
        set vertex [lindex [[get_pins $name] vertices] 0]
        set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
        if {$path eq "NULL"} continue
        set sum [expr {$sum + [$path arrival] * 1e9}]
        incr count
    }
    return [expr {$sum / $count}]
}

# Pads each branch, a list of root pins, measured pins and target arrival,
# until its measured pins reach the target within half a buffer. A buffer
# adds 0.2 to 0.3 ns at the slow corner, so a round adds one buffer for each
# 0.35 ns still missing and then measures again. The buffers go beside the
# root pins. With a lead cell given, the first buffer of each branch is that
# cell and stands beside the driver instead, to drive a long wire to the
# pins, so that the net above keeps its length.
proc clock_pad {label branches master {lead_master ""}} {
    set added 0
    set led {}
    for {set round 1} {$round <= 8} {incr round} {
        estimate_parasitics -placement
        worst_slack -max
        set pending 0
        foreach branch $branches {
            lassign $branch roots pins target
            set late [expr {$target - [clock_mean_arrival $pins]}]
            if {$late < 0.12} continue
            set load_pins [lmap root $roots {get_pins $root}]
            for {set count 0} {$count < max(1, int($late / 0.35))} {incr count} {
                set anchor [sta::sta_to_db_pin [lindex $load_pins 0]]
                set cell $master
                if {$lead_master ne "" && [lindex $roots 0] ni $led} {
                    foreach iterm [[$anchor getNet] getITerms] {
                        if {[$iterm isOutputSignal]} {
                            set anchor $iterm
                        }
                    }
                    set cell $lead_master
                    lappend led [lindex $roots 0]
                }
                lassign [$anchor getAvgXY] found x y
                set dbu [[ord::get_db_block] getDbUnitsPerMicron]
                set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
                set net_option {}
                if {[llength $load_pins] > 1} {
                    set net_option [list -net [get_nets -of_objects [lindex $load_pins 0]]]
                }
                insert_buffer -buffer_cell $cell {*}$net_option -load_pins $load_pins \
                    -location $location -buffer_name clk_delay -net_name clk_delay
                incr added
            }
            incr pending
        }
        if {$pending == 0} break
    }
    utl::info FLW 110 "clock_balance: $label, $added delay buffers in $round rounds"
}

# Clock gates below a net, through repeaters, with the gates' own
# output nets not entered.
proc clock_gates_below {net} {
    set gates {}
    if {$net eq "NULL"} {
        return $gates
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match *__sdlclkp_* $master]} {
            lappend gates $inst
        } elseif {[clock_is_repeater $master]} {
            lappend gates {*}[clock_gates_below [clock_output_net $inst]]
        }
    }
    return $gates
}

# ------------------------------------------------------------------------------
# pclk gates
# ------------------------------------------------------------------------------

# The APB registers behind the two pclk gates share the APB input budget,
# which counts from the mean pclk arrival, so the earlier gate is delayed to
# the later one.
estimate_parasitics -placement
worst_slack -max
set gate_means {}
foreach gate [clock_gates_below [$block findNet pclk_buffered]] {
    set pins [lindex [clock_subtree [clock_output_net $gate]] 0]
    lappend gate_means [list [[$gate findITerm CLK] getName /] $pins [clock_mean_arrival $pins]]
}
set target [tcl::mathfunc::max {*}[lmap item $gate_means {lindex $item 2}]]
set branches [lmap item $gate_means {list [list [lindex $item 0]] [lindex $item 1] $target}]
clock_pad "pclk gates" $branches sky130_fd_sc_hd__clkbuf_4

# ------------------------------------------------------------------------------
# Free registers of gated nets
# ------------------------------------------------------------------------------

# The tree builder splits a net with clock gates among its loads into a gate
# tree and a register tree, and the registers then arrive a gate and its
# subtree early.
set tree_nets {}
foreach trunk {clk_trunk_west clk_trunk_east pclk_buffered} {
    set net [$block findNet $trunk]
    if {$net eq "NULL"} {
        utl::error FLW 111 "clock_balance: no clock net $trunk"
    }
    lappend tree_nets $net
}
estimate_parasitics -placement
worst_slack -max
set branches {}
set pending_nets $tree_nets
while {[llength $pending_nets] > 0} {
    set net [lindex $pending_nets 0]
    set pending_nets [lrange $pending_nets 1 end]
    set free {}
    set gated_pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![clock_is_repeater $master] && ![string match *__sdlclkp_* $master]} continue
        set output [clock_output_net $inst]
        lassign [clock_subtree $output] pins gated
        if {$gated || [string match *__sdlclkp_* $master]} {
            lappend gated_pins {*}$pins
            lappend pending_nets $output
        } elseif {[llength $pins] > 0} {
            lappend free [list [$iterm getName /] $pins]
        }
    }
    if {[llength $free] == 0 || [llength $gated_pins] == 0} continue
    set target [clock_mean_arrival $gated_pins]
    foreach item $free {
        lassign $item root pins
        lappend branches [list [list $root] $pins $target]
    }
}
clock_pad "free registers" $branches sky130_fd_sc_hd__clkbuf_4

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------

# The read data is captured at the macro pins, so each SRAM port is clocked
# with the registers that capture it. The two clock pins of a macro lie at
# opposite corners, about 700 um apart, and each gets its own buffers. A
# strong first buffer beside the driver takes the wire to the far pin, and
# the rest stand beside the pin.
estimate_parasitics -placement
worst_slack -max
set branches {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set wrapper [file dirname [$inst getName]]
    foreach port {0 1} {
        # Port 1 of an SRAM without readers has its clock tied off.
        set clock_pin [$inst findITerm clk$port]
        set root [$clock_pin getName /]
        set vertex [lindex [[get_pins $root] vertices] 0]
        if {[sta::vertex_worst_arrival_path_rf $vertex rise max] eq "NULL"} continue
        # A port whose read data nothing uses keeps no capture registers.
        set capture [get_pins -quiet $wrapper/p${port}_rdata*/CLK]
        if {[llength $capture] == 0} {
            utl::info FLW 112 "clock_balance: port $port of $wrapper captures no read data"
            continue
        }
        set target [clock_mean_arrival [lmap pin $capture {get_full_name $pin}]]
        lappend branches [list [list $root] [list $root] $target]
    }
}
clock_pad "SRAM clock pins" $branches sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_16

# ------------------------------------------------------------------------------
# Trunk taps
# ------------------------------------------------------------------------------

estimate_parasitics -placement
worst_slack -max
set taps {}
foreach trunk {clk_trunk_west clk_trunk_east} {
    foreach iterm [[$block findNet $trunk] getITerms] {
        if {![$iterm isInputSignal]} continue
        set pins [lindex [clock_subtree [clock_output_net [$iterm getInst]]] 0]
        lappend taps [list [$iterm getName /] $pins [clock_mean_arrival $pins]]
    }
}
# A unit gate whose enable comes from a stream input counts that input's
# budget from the mean clock arrival at the registers, not from its own
# clock. Its tap is clocked 0.3 ns after the others, which the port skew
# limit of 0.5 ns allows. Reset and scan inputs reach every gate and do not
# count.
set target [tcl::mathfunc::max {*}[lmap tap $taps {lindex $tap 2}]]
set input_ports [dict create]
foreach port [get_ports {car_* dec_ready}] {
    dict set input_ports [get_full_name $port] 1
}
set branches {}
foreach tap $taps {
    lassign $tap root pins
    set tap_target $target
    set enable [get_pins -quiet [file dirname $root]/GATE]
    if {$enable ne ""} {
        foreach start [get_fanin -to $enable -startpoints_only -flat] {
            if {[dict exists $input_ports [get_full_name $start]]} {
                set tap_target [expr {$target + 0.3}]
            }
        }
    }
    lappend branches [list [list $root] $pins $tap_target]
}
clock_pad "trunk taps" $branches sky130_fd_sc_hd__clkbuf_4

# ------------------------------------------------------------------------------
# pclk
# ------------------------------------------------------------------------------

estimate_parasitics -placement
worst_slack -max
set clk_pins [lmap pin [all_registers -clock clk -clock_pins] {get_full_name $pin}]
set pclk_net [$block findNet pclk_buffered]
set pclk_roots {}
foreach iterm [$pclk_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend pclk_roots [$iterm getName /]
    }
}
set pclk_pins [lindex [clock_subtree $pclk_net] 0]
clock_pad "pclk" [list [list $pclk_roots $pclk_pins [clock_mean_arrival $clk_pins]]] \
    sky130_fd_sc_hd__clkbuf_4

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

estimate_parasitics -placement
worst_slack -max
foreach tap $taps {
    lassign $tap pin pins
    utl::info FLW 113 [format "clock_balance: %-44s %5d registers at %.3f ns" \
        $pin [llength $pins] [clock_mean_arrival $pins]]
}
utl::info FLW 114 [format "clock_balance: pclk registers at %.3f ns, clk registers at %.3f ns" \
    [clock_mean_arrival $pclk_pins] [clock_mean_arrival $clk_pins]]
