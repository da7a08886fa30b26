# ------------------------------------------------------------------------------
# macro_guides.tcl    Route guides that lie over the macros, by net class
# ------------------------------------------------------------------------------
#
# Reads GUIDES_ODB, a database with its global route, and counts the guides
# whose centre lies more than 7 um inside a macro: nets, guides by class and
# layer, length by class, and depth from the macro's north or south edge.
# Record 09 gives its reading of run 40. It fails on a missing database or
# one without guides.

if {![info exists ::env(GUIDES_ODB)] || ![file exists $::env(GUIDES_ODB)]} {
    puts "macro_guides: FAIL  GUIDES_ODB is not set or does not exist"
    exit 1
}
read_db $::env(GUIDES_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set inset [expr {round(7.0 * $dbu)}]

set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macros [list [expr {[$box xMin] + $inset}] [expr {[$box yMin] + $inset}] \
                         [expr {[$box xMax] - $inset}] [expr {[$box yMax] - $inset}]]
}

proc net_class {name} {
    if {[regexp {^g_worker} $name]} { return worker }
    if {[regexp {^u_([a-z]+)} $name -> unit]} { return $unit }
    if {[regexp {^net} $name]} { return top }
    return other
}

array set guides {}
array set length {}
array set depth {}
set nets 0
set all_guides 0
foreach net [$block getNets] {
    set hit 0
    foreach guide [$net getGuides] {
        incr all_guides
        set box [$guide getBox]
        set cx [expr {([$box xMin] + [$box xMax]) / 2}]
        set cy [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach macro $macros {
            lassign $macro x0 y0 x1 y1
            if {$cx <= $x0 || $cx >= $x1 || $cy <= $y0 || $cy >= $y1} continue
            set class [net_class [$net getName]]
            set layer [[$guide getLayer] getName]
            incr guides($class,$layer)
            set l [expr {max([$box dx], [$box dy]) / double($dbu)}]
            if {![info exists length($class)]} { set length($class) 0.0 }
            set length($class) [expr {$length($class) + $l}]
            incr depth([expr {int(min($cy - $y0, $y1 - $cy) / double($dbu) / 50) * 50}])
            set hit 1
            break
        }
    }
    incr nets $hit
}
if {$all_guides == 0} {
    puts "macro_guides: FAIL  the database holds no route guides"
    exit 1
}
puts "macro_guides: $nets nets with guides over the macros, of $all_guides guides in all"
puts "guides by class and layer:"
foreach key [lsort [array names guides]] {
    puts [format "  %-20s %6d" $key $guides($key)]
}
puts "length by class (um):"
foreach key [lsort [array names length]] {
    puts [format "  %-20s %8.0f" $key $length($key)]
}
puts "guides by depth inside the 7 um inset, from the north or south edge (um):"
foreach key [lsort -integer [array names depth]] {
    puts [format "  %4d to %4d %6d" $key [expr {$key + 50}] $depth($key)]
}
