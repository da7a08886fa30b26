# ------------------------------------------------------------------------------
# tie_place.tcl    Tie cells of the SRAMs' constant pins beside their pins
# ------------------------------------------------------------------------------

# Each constant input of an SRAM (the unused port 1, the write masks held
# high) has a tie cell of its own. The soft blockages keep the global placer
# out of the channels and margins, so it leaves these cells in the open strip
# beside the mouth, up to 540 um from pins that lie at the macros' far ends.
# The long wire then breaks the antenna rule at the pin, and the diodes that
# the repair puts beside the pin find no row there (DPL-0036 on u_tone's
# csb1, records 09 and 12). Before the detailed placement, each such tie cell
# moves to the row site nearest to its pin; the legalization that follows
# settles it there.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc tie_nearest_site {rows width x y} {
    set best {}
    set best_distance -1
    foreach row $rows {
        set box [$row getBBox]
        set site_width [[$row getSite] getWidth]
        set x_min [$box xMin]
        set x_max [expr {[$box xMax] - $width}]
        if {$x_max < $x_min} continue
        set row_x [expr {min(max($x - $width / 2, $x_min), $x_max)}]
        set row_x [expr {$x_min + (($row_x - $x_min) / $site_width) * $site_width}]
        set row_y [$box yMin]
        set distance [expr {abs($row_x + $width / 2 - $x) + abs($row_y + [$box dy] / 2 - $y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best_distance $distance
            set best [list $row_x $row_y [$row getOrient] $distance]
        }
    }
    return $best
}

set rows [$block getRows]
set moved 0
set far 0.0
foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__conb_* [[$inst getMaster] getName]]} continue
    set sinks {}
    set others 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach sink [$net getITerms] {
            if {[$sink getInst] eq $inst} continue
            if {[[[$sink getInst] getMaster] isBlock]} {
                lappend sinks $sink
            } else {
                incr others
            }
        }
    }
    # Only ties that drive SRAM pins alone move: a tie with logic loads
    # stays where the placer balanced it.
    if {[llength $sinks] != 1 || $others > 0} continue
    set box [[lindex $sinks 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set site [tie_nearest_site $rows [[$inst getMaster] getWidth] $x $y]
    if {$site eq {}} {
        utl::error FLW 140 "tie_place: no row for [$inst getName]"
    }
    lassign $site site_x site_y orient distance
    $inst setOrient $orient
    $inst setLocation $site_x $site_y
    $inst setPlacementStatus PLACED
    set far [expr {max($far, $distance / double($dbu))}]
    incr moved
}
utl::info FLW 141 "tie_place: $moved tie cells beside their SRAM pins, farthest [format %.1f $far] um from the pin"
