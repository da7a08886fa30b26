# ------------------------------------------------------------------------------
# cut_nets.tcl    Nets that cross a vertical line through the spine, by unit
# ------------------------------------------------------------------------------
#
# openroad -exit scripts/cut_nets.tcl, from the project's root, on a database
# with global route guides. CUT_ODB names the database (the flow's global
# route unless set) and CUT_LINES the x positions in um. A net counts once at
# a line when one of its met1 or met3 guides runs east and west across it
# inside the spine, between the two macro rows. Nets are classed by the units
# of their pins: w0 to w3 for the workers, u_* for the others, M: for a
# macro's pin, port for a block port, top for cells outside every unit, and
# clock for clock nets (signal type CLOCK, or a name that starts with clk).
# The routing budget gives the tracks across such a line
# (scripts/routing_budget.tcl, section 1).

proc fail {message} {
    puts "cut_nets: FAIL  $message"
    exit 1
}

set odb_path build/flow/results/sky130hd/tdec/base/5_1_grt.odb
if {[info exists ::env(CUT_ODB)]} {
    set odb_path $::env(CUT_ODB)
}
if {![file exists $odb_path]} {
    fail "no database at $odb_path"
}
if {![info exists ::env(CUT_LINES)] || [llength $::env(CUT_LINES)] == 0} {
    fail "no line in CUT_LINES"
}
set lines $::env(CUT_LINES)
foreach line $lines {
    if {![string is double -strict $line]} {
        fail "CUT_LINES holds '$line', not a number"
    }
}

read_db $odb_path
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]

# The spine lies between the top of the south row and the foot of the north
# row.
set spine_y0 ""
set spine_y1 ""
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMax] < $middle} {
        if {$spine_y0 eq "" || [$box yMax] > $spine_y0} { set spine_y0 [$box yMax] }
    } elseif {[$box yMin] > $middle} {
        if {$spine_y1 eq "" || [$box yMin] < $spine_y1} { set spine_y1 [$box yMin] }
    }
}
if {$spine_y0 eq "" || $spine_y1 eq ""} {
    fail "no macro row south and north of the core's middle"
}
foreach line $lines {
    set x [expr {round($line * $dbu)}]
    if {$x <= [$core xMin] || $x >= [$core xMax]} {
        fail "line at $line um lies outside the core"
    }
}

proc unit_of {name} {
    if {[regexp {^g_worker\\?\[(\d)} $name -> worker]} {
        return w$worker
    }
    if {[regexp {^(u_[a-z0-9]+)} $name -> unit]} {
        return $unit
    }
    return top
}

# Each net's horizontal guides in the spine, once.
set spans {}
set guided 0
foreach net [$block getNets] {
    set guides [$net getGuides]
    if {[llength $guides] == 0} continue
    incr guided
    set net_spans {}
    foreach guide $guides {
        set layer [[$guide getLayer] getName]
        if {$layer ne "met1" && $layer ne "met3"} continue
        set box [$guide getBox]
        if {[$box dx] <= [$box dy]} continue
        if {[$box yMin] < $spine_y0 || [$box yMax] > $spine_y1} continue
        lappend net_spans [list [$box xMin] [$box xMax]]
    }
    if {[llength $net_spans]} {
        lappend spans [list $net $net_spans]
    }
}
if {$guided == 0} {
    fail "no global route guides in $odb_path"
}

puts [format "cut_nets: %s, spine %.2f to %.2f um, %d nets with guides" \
    $odb_path [expr {$spine_y0 / double($dbu)}] [expr {$spine_y1 / double($dbu)}] $guided]
foreach line $lines {
    set x [expr {round($line * $dbu)}]
    array unset count
    array set count {}
    set total 0
    foreach item $spans {
        lassign $item net net_spans
        set crosses 0
        foreach span $net_spans {
            if {[lindex $span 0] < $x && [lindex $span 1] > $x} {
                set crosses 1
                break
            }
        }
        if {!$crosses} continue
        incr total
        if {[$net getSigType] eq "CLOCK" || [string match clk* [$net getName]]} {
            set class clock
        } else {
            set units {}
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set unit [unit_of [$inst getName]]
                lappend units [expr {[[$inst getMaster] isBlock] ? "M:$unit" : $unit}]
            }
            if {[llength [$net getBTerms]]} {
                lappend units port
            }
            set class [join [lsort -unique $units] +]
        }
        if {![info exists count($class)]} {
            set count($class) 0
        }
        incr count($class)
    }
    puts [format "cut_nets: line x = %.1f um, %d nets cross in the spine" $line $total]
    set classes [lsort -command {apply {{a b} {
        upvar count count
        expr {$count($a) == $count($b) ? [string compare $a $b] : ($count($a) < $count($b) ? 1 : -1)}
    }}} [array names count]]
    foreach class [lrange $classes 0 24] {
        puts [format "  %5d  %s" $count($class) $class]
    }
}
puts "cut_nets: done"
