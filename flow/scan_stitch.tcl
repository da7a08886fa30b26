# ------------------------------------------------------------------------------
# scan_stitch.tcl    Scan chains stitched by placed location
# ------------------------------------------------------------------------------

# ORFS sources this file inside a procedure, so the procedures below keep
# what they share in global variables.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set chain_count          8
set lockup_master_name   sky130_fd_sc_hd__dlxtn_1
set output_master_name   sky130_fd_sc_hd__and2_1
set port_buffer_name     sky130_fd_sc_hd__buf_4
set first_stage_patterns {*_sync/stage1* u_clkrst/u_*rst*/stage1*}

# ------------------------------------------------------------------------------
# Netlist helpers
# ------------------------------------------------------------------------------

proc scan_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc scan_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc scan_is_buffer {inst} {
    return [regexp {__(clk)?buf_[0-9]+$|__clkdlybuf4s[0-9]+_[0-9]+$|__dlygate4sd[0-9]_[0-9]+$|__dlymetal6s[0-9]s_[0-9]+$} \
        [[$inst getMaster] getName]]
}

proc scan_is_tie {inst} {
    return [string match *__conb_* [[$inst getMaster] getName]]
}

# A port net that only feeds a chain of single buffers is followed to the
# net that carries the real loads, so that port buffering is kept.
proc scan_port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        utl::error FLW 70 "scan_stitch: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
        return $net
    }
    while {1} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} break
        set inst [[lindex $loads 0] getInst]
        if {![scan_is_buffer $inst]} break
        set next [[$inst findITerm X] getNet]
        if {$next eq "NULL"} break
        set net $next
    }
    return $net
}

# Clock root of a net, through buffers and clock gates, or empty when the
# path holds anything else.
proc scan_clock_root {net} {
    set visited {}
    set root ""
    while {$net ne "NULL" && [llength $visited] < 64} {
        set name [$net getName]
        if {[dict exists $::scan_clock_roots $name]} {
            set root [dict get $::scan_clock_roots $name]
            break
        }
        lappend visited $name
        set bterms [$net getBTerms]
        if {[llength $bterms] > 0} {
            if {[llength $bterms] == 1 && [[lindex $bterms 0] getIoType] eq "INPUT"} {
                set root [[lindex $bterms 0] getName]
            }
            break
        }
        set driver [scan_driver $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        if {[scan_is_buffer $inst]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match *__sdlclkp_* [[$inst getMaster] getName]] && [[$driver getMTerm] getName] eq "GCLK"} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            break
        }
    }
    foreach name $visited {
        dict set ::scan_clock_roots $name $root
    }
    return $root
}

# Removes a tie or buffer that drives nothing, then whatever fed only it.
# Returns the number of tie cells removed.
proc scan_remove_dead {inst} {
    if {![scan_is_tie $inst] && ![scan_is_buffer $inst]} {
        return 0
    }
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        if {[$iterm isOutputSignal]} {
            if {[llength [scan_loads $net]] > 0 || [llength [$net getBTerms]] > 0} {
                return 0
            }
            lappend outputs $net
        } else {
            lappend inputs $net
        }
    }
    set removed [scan_is_tie $inst]
    odb::dbInst_destroy $inst
    foreach net $outputs {
        if {[llength [$net getITerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
    foreach net $inputs {
        if {[llength [scan_loads $net]] > 0 || [llength [$net getBTerms]] > 0} continue
        set driver [scan_driver $net]
        if {$driver ne ""} {
            incr removed [scan_remove_dead [$driver getInst]]
        } elseif {[llength [$net getITerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
    return $removed
}

proc scan_new_name {block prefix} {
    while {1} {
        set name ${prefix}_[incr ::scan_name_index]
        if {[$block findInst $name] eq "NULL" && [$block findNet $name] eq "NULL"} {
            return $name
        }
    }
}

proc scan_distance {first second} {
    lassign [dict get $::scan_centres $first] x0 y0
    lassign [dict get $::scan_centres $second] x1 y1
    return [expr {abs($x0 - $x1) + abs($y0 - $y1)}]
}

# Position along a Hilbert curve over a grid of 2^order cells a side.
proc scan_hilbert_index {order x y} {
    set side [expr {1 << $order}]
    set index 0
    for {set step [expr {$side >> 1}]} {$step > 0} {set step [expr {$step >> 1}]} {
        set rx [expr {($x & $step) > 0}]
        set ry [expr {($y & $step) > 0}]
        set index [expr {$index + $step * $step * ((3 * $rx) ^ $ry)}]
        if {$ry == 0} {
            if {$rx == 1} {
                set x [expr {$side - 1 - $x}]
                set y [expr {$side - 1 - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $index
}

# Curve position and centre of a cell, with the curve laid over the die.
proc scan_curve_point {block inst} {
    set die  [$block getDieArea]
    set side [expr {max([$die dx], [$die dy])}]
    set box  [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set cell_x [expr {min(1023, max(0, ($x - [$die xMin]) * 1024 / $side))}]
    set cell_y [expr {min(1023, max(0, ($y - [$die yMin]) * 1024 / $side))}]
    return [list [scan_hilbert_index 10 $cell_x $cell_y] $x $y]
}

# ------------------------------------------------------------------------------
# Flops, clock gates and domains
# ------------------------------------------------------------------------------

set ::scan_clock_roots [dict create]
set ::scan_centres     [dict create]
set ::scan_name_index  0

set flops {}
set gates {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set clock_pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "CLOCK"} {
            lappend clock_pins [$mterm getName]
        }
    }
    if {[llength $clock_pins] == 0} continue
    if {[string match *__sdlclkp_* [$master getName]]} {
        lappend gates $inst
        continue
    }
    if {$clock_pins ne "CLK" || [$master findMTerm SCD] eq "NULL" || [$master findMTerm SCE] eq "NULL"} {
        utl::error FLW 71 "scan_stitch: [$inst getName] ([$master getName]) is a sequential cell without a rising-edge scan input"
    }
    lappend flops $inst
}
if {[llength $flops] < $chain_count} {
    utl::error FLW 72 "scan_stitch: [llength $flops] scan flops for $chain_count chains"
}

set domain_of [dict create]
set members   [dict create]
set first_stages [dict create]
foreach flop $flops {
    set name [$flop getName]
    foreach pin {SCD SCE} {
        set net [[$flop findITerm $pin] getNet]
        if {$net eq "NULL"} continue
        set driver [scan_driver $net]
        if {$driver eq "" || ![scan_is_tie [$driver getInst]]} {
            utl::error FLW 73 "scan_stitch: $name/$pin is already connected to [$net getName]"
        }
    }

    set root [scan_clock_root [[$flop findITerm CLK] getNet]]
    if {$root eq ""} {
        utl::error FLW 74 "scan_stitch: the clock of $name cannot be traced to a clock port"
    }
    dict set domain_of $flop $root

    lassign [scan_curve_point $block $flop] key x y
    dict set ::scan_centres $flop [list $x $y]
    dict lappend members $root [list $key $flop]

    foreach pattern $first_stage_patterns {
        if {[string match $pattern $name]} {
            dict set first_stages $flop 1
        }
    }
}
if {[dict size $first_stages] == 0} {
    utl::error FLW 75 "scan_stitch: no synchronizer first stage matches $first_stage_patterns"
}

# ------------------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------------------

# The largest domain is laid along the Hilbert curve. Every other domain
# follows the curve on its own and is placed as one block at the start or
# end of a chain, whichever joins it with the shortest wires, so that each
# such domain costs one lockup latch.
set domains [lmap item [lsort -integer -decreasing -index 0 [lmap domain [dict keys $members] {
    list [llength [dict get $members $domain]] $domain
}]] {lindex $item 1}]
foreach domain $domains {
    dict set members $domain [lmap item [lsort -integer -index 0 [dict get $members $domain]] {lindex $item 1}]
}

set total [llength $flops]
set starts {}
set lengths {}
set position 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
    lappend starts $position
    lappend lengths $length
    incr position $length
}

# Flop at a position of the final order, for blocks already placed.
proc scan_flop_at {backbone reserved position} {
    set taken 0
    foreach {place group} $reserved {
        set size [llength $group]
        if {$position >= $place && $position < $place + $size} {
            return [lindex $group [expr {$position - $place}]]
        }
        if {$place < $position} {
            incr taken $size
        }
    }
    return [lindex $backbone [expr {$position - $taken}]]
}

set backbone [dict get $members [lindex $domains 0]]
set reserved {}
foreach domain [lrange $domains 1 end] {
    set group [dict get $members $domain]
    set size [llength $group]
    set best ""
    foreach start $starts length $lengths {
        foreach place [list $start [expr {$start + $length - $size}]] {
            if {$place < 0 || $place + $size > $total} continue
            set clash 0
            foreach {other_place other_group} $reserved {
                if {$place < $other_place + [llength $other_group] && $other_place < $place + $size} {
                    set clash 1
                }
            }
            if {$clash} continue
            foreach candidate [list $group [lreverse $group]] {
                set trial [concat $reserved [list $place $candidate]]
                set cost 0
                if {$place ni $starts} {
                    set neighbour [scan_flop_at $backbone $trial [expr {$place - 1}]]
                    set cost [expr {$cost + [scan_distance $neighbour [lindex $candidate 0]]}]
                }
                set after [expr {$place + $size}]
                if {$after < $total && $after ni $starts} {
                    set neighbour [scan_flop_at $backbone $trial $after]
                    set cost [expr {$cost + [scan_distance [lindex $candidate end] $neighbour]}]
                }
                if {$best eq "" || $cost < [lindex $best 0]} {
                    set best [list $cost $place $candidate]
                }
            }
        }
    }
    if {$best eq ""} {
        utl::error FLW 76 "scan_stitch: no chain position for the $size flops of $domain"
    }
    lappend reserved [lindex $best 1] [lindex $best 2]
}

set sequence [lrepeat $total ""]
foreach {place group} $reserved {
    set sequence [lreplace $sequence $place [expr {$place + [llength $group] - 1}] {*}$group]
}
set next 0
set sequence [lmap item $sequence {
    if {$item eq ""} {
        set item [lindex $backbone $next]
        incr next
    }
    set item
}]

set chains {}
foreach start $starts length $lengths {
    lappend chains [lrange $sequence $start [expr {$start + $length - 1}]]
}

# A chain must not end on the first stage of a synchronizer. The nearest flop
# of the same domain run that is not one is moved to the end.
set moved 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members_of_chain [lindex $chains $chain]
    set last [lindex $members_of_chain end]
    if {![dict exists $first_stages $last]} continue
    set domain [dict get $domain_of $last]
    set found -1
    for {set index [expr {[llength $members_of_chain] - 2}]} {$index >= 0} {incr index -1} {
        set flop [lindex $members_of_chain $index]
        if {[dict get $domain_of $flop] ne $domain} break
        if {![dict exists $first_stages $flop]} {
            set found $index
            break
        }
    }
    if {$found < 0} {
        utl::error FLW 77 "scan_stitch: chain $chain can only end on a synchronizer first stage"
    }
    set flop [lindex $members_of_chain $found]
    set members_of_chain [concat [lreplace $members_of_chain $found $found] [list $flop]]
    lset chains $chain $members_of_chain
    incr moved
}

# ------------------------------------------------------------------------------
# Scan enable
# ------------------------------------------------------------------------------

set scan_en_net [scan_port_net $block scan_en]

# Tie cells are kept by name, since one can be removed before the end.
set ties {}
proc scan_release_pin {iterm ties_name} {
    upvar 1 $ties_name ties
    set old [$iterm getNet]
    if {$old eq "NULL"} return
    set driver [scan_driver $old]
    if {$driver eq "" || ![scan_is_tie [$driver getInst]]} {
        utl::error FLW 87 "scan_stitch: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is driven by [$old getName], not by a tie"
    }
    lappend ties [[$driver getInst] getName]
    $iterm disconnect
}

set enable_pins {}
foreach flop $flops {
    set iterm [$flop findITerm SCE]
    scan_release_pin $iterm ties
    lappend enable_pins [concat [scan_curve_point $block $flop] [list $iterm]]
}

# Unit gates already take scan_en through the port's buffers. Gates that
# synthesis added have their test enable on a tie cell.
set gates_moved 0
foreach gate $gates {
    set iterm [$gate findITerm SCE]
    set net [$iterm getNet]
    if {$net ne "NULL"} {
        set driver [scan_driver $net]
        if {$driver ne "" && ![scan_is_tie [$driver getInst]]} {
            set source $net
            while {[llength [$source getBTerms]] == 0} {
                set driver [scan_driver $source]
                if {$driver eq "" || ![scan_is_buffer [$driver getInst]]} break
                set source [[[$driver getInst] findITerm A] getNet]
                if {$source eq "NULL"} break
            }
            if {$source eq "NULL" || [llength [$source getBTerms]] != 1 || [[lindex [$source getBTerms] 0] getName] ne "scan_en"} {
                utl::error FLW 78 "scan_stitch: test enable of [$gate getName] is driven by [$net getName], not by scan_en or a tie cell"
            }
            continue
        }
    }
    scan_release_pin $iterm ties
    lappend enable_pins [concat [scan_curve_point $block $gate] [list $iterm]]
    incr gates_moved
}

# ------------------------------------------------------------------------------
# Scan enable tree
# ------------------------------------------------------------------------------

# The enable reaches its 14,000 pins through buffers grouped along the curve,
# so that the placed timing is not judged on one unbuffered net. Repair after
# placement sizes the tree.
set enable_buffers 0
set level 0
set items [lsort -integer -index 0 $enable_pins]
while {[llength $items] > 8} {
    set enable_fanout [expr {$level == 0 ? 24 : 8}]
    set master [[ord::get_db] findMaster [expr {$level == 0 ? "sky130_fd_sc_hd__buf_4" : "sky130_fd_sc_hd__buf_8"}]]
    set next_items {}
    for {set first 0} {$first < [llength $items]} {incr first $enable_fanout} {
        set group [lrange $items $first [expr {$first + $enable_fanout - 1}]]
        set sum_x 0
        set sum_y 0
        foreach item $group {
            incr sum_x [lindex $item 1]
            incr sum_y [lindex $item 2]
        }
        set x [expr {$sum_x / [llength $group]}]
        set y [expr {$sum_y / [llength $group]}]
        set buffer [odb::dbInst_create $block $master [scan_new_name $block scan_enable_buffer]]
        set net [odb::dbNet_create $block [scan_new_name $block scan_enable_net]]
        [$buffer findITerm X] connect $net
        foreach item $group {
            [lindex $item 3] connect $net
        }
        $buffer setOrient R0
        $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $buffer setPlacementStatus PLACED
        lappend next_items [list [lindex [lindex $group [expr {[llength $group] / 2}]] 0] $x $y [$buffer findITerm A]]
        incr enable_buffers
    }
    set items $next_items
    incr level
}
foreach item $items {
    [lindex $item 3] connect $scan_en_net
}

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------

set lockup_master [[ord::get_db] findMaster $lockup_master_name]
set output_master [[ord::get_db] findMaster $output_master_name]
set port_buffer   [[ord::get_db] findMaster $port_buffer_name]
if {$lockup_master eq "NULL" || $output_master eq "NULL" || $port_buffer eq "NULL"} {
    utl::error FLW 79 "scan_stitch: $lockup_master_name, $output_master_name or $port_buffer_name not in the library"
}

proc scan_place_beside {inst anchor} {
    set location [$anchor getLocation]
    $inst setOrient R0
    $inst setLocation [expr {[lindex $location 0] + [[$anchor getMaster] getWidth]}] [lindex $location 1]
    $inst setPlacementStatus PLACED
}

proc scan_output_net {block flop} {
    set iterm [$flop findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [scan_new_name $block scan_net]]
        $iterm connect $net
    }
    return $net
}

# The output gates sit at their pins, beside scan_mode, which they take
# ahead of its port buffer to keep their load off the reset bypass.
set core [$block getCoreArea]
set scan_mode_net [[$block findBTerm scan_mode] getNet]
if {$scan_mode_net eq "NULL"} {
    utl::error FLW 88 "scan_stitch: scan_mode has no net"
}

set report_path $::env(REPORTS_DIR)/scan_chains.txt
set report [open $report_path w]
puts $report "# scan_stitch.tcl: chain position instance domain"

set lockups 0
set ties_removed 0
set wire_length 0
set longest_hop 0
set chain_summary {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members_of_chain [lindex $chains $chain]
    set net [scan_port_net $block scan_in\[$chain\]]
    if {[llength [scan_loads $net]] > 0} {
        utl::error FLW 80 "scan_stitch: scan_in\[$chain\] already has loads"
    }
    set previous ""
    set position 0
    set changes 0
    foreach flop $members_of_chain {
        set domain [dict get $domain_of $flop]
        if {$previous ne ""} {
            set hop [scan_distance $previous $flop]
            set wire_length [expr {$wire_length + $hop}]
            set longest_hop [expr {max($longest_hop, $hop)}]
            set launch_domain [dict get $domain_of $previous]
            if {$launch_domain ne $domain} {
                # The latch is open while the launching clock is low, so the
                # capturing flop may be clocked later by up to half a period.
                set latch [odb::dbInst_create $block $lockup_master [scan_new_name $block scan_lockup]]
                [$latch findITerm D] connect $net
                [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
                set net [odb::dbNet_create $block [scan_new_name $block scan_net]]
                [$latch findITerm Q] connect $net
                scan_place_beside $latch $previous
                puts $report "$chain $position [$latch getName] $launch_domain"
                incr position
                incr lockups
                incr changes
            }
        }
        set iterm [$flop findITerm SCD]
        scan_release_pin $iterm ties
        $iterm connect $net
        puts $report "$chain $position [$flop getName] $domain"
        incr position
        set net [scan_output_net $block $flop]
        set previous $flop
    }

    # The output gate holds scan_out low outside test mode. The RTL tie
    # behind the port is removed with any buffer in front of it.
    set port [$block findBTerm scan_out\[$chain\]]
    set port_net [$port getNet]
    if {$port_net eq "NULL"} {
        utl::error FLW 81 "scan_stitch: scan_out\[$chain\] has no net"
    }
    set driver [scan_driver $port_net]
    if {$driver ne ""} {
        set driver_inst [$driver getInst]
        if {![scan_is_tie $driver_inst] && ![scan_is_buffer $driver_inst]} {
            utl::error FLW 82 "scan_stitch: scan_out\[$chain\] is driven by [$driver_inst getName], not by a tie"
        }
        $driver disconnect
        incr ties_removed [scan_remove_dead $driver_inst]
    }
    set gate [odb::dbInst_create $block $output_master [scan_new_name $block scan_out_gate]]
    set gate_net [odb::dbNet_create $block [scan_new_name $block scan_out_net]]
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect $scan_mode_net
    [$gate findITerm X] connect $gate_net

    # The port keeps a buffer of its own, as every other port does, in place
    # of the port buffer that went with the tie.
    set buffer [odb::dbInst_create $block $port_buffer [scan_new_name $block scan_out_buffer]]
    [$buffer findITerm A] connect $gate_net
    [$buffer findITerm X] connect $port_net

    set pin_box [[lindex [$port getBPins] 0] getBBox]
    set x [expr {max([$core xMin], [$pin_box xMin] - [$output_master getWidth] / 2)}]
    foreach inst [list $gate $buffer] {
        $inst setOrient R0
        $inst setLocation $x [$core yMin]
        $inst setPlacementStatus PLACED
    }

    lappend chain_summary [llength $members_of_chain]
    utl::info FLW 83 [format "scan_stitch: chain %d  %5d flops  %d domain changes  from %s to %s" \
        $chain [llength $members_of_chain] $changes [[lindex $members_of_chain 0] getName] [$previous getName]]
}
close $report

foreach name [lsort -unique $ties] {
    set tie [$block findInst $name]
    if {$tie ne "NULL"} {
        incr ties_removed [scan_remove_dead $tie]
    }
}

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

global_connect
estimate_parasitics -placement

utl::info FLW 84 [format "scan_stitch: %d flops in %d chains of %d to %d, %d lockup latches, %d moved off a synchronizer" \
    $total $chain_count [tcl::mathfunc::min {*}$chain_summary] [tcl::mathfunc::max {*}$chain_summary] $lockups $moved]
utl::info FLW 85 [format "scan_stitch: %d of %d clock gates moved to scan_en, %d tie cells removed, %d enable buffers in %d levels" \
    $gates_moved [llength $gates] $ties_removed $enable_buffers $level]
utl::info FLW 86 [format "scan_stitch: chain wire %.0f um, longest hop %.0f um, description in %s" \
    [expr {$wire_length / double($dbu)}] [expr {$longest_hop / double($dbu)}] $report_path]
