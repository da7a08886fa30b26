# ------------------------------------------------------------------------------
# tapcell.tcl    Row cutting and well taps of tdec
# ------------------------------------------------------------------------------

set block [ord::get_db_block]

# The margins beyond the macro rows carry routing around the macros, so
# their rows are removed and no repair buffer lands there.
set macro_y0 {}
set macro_y1 {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macro_y0 [[$inst getBBox] yMin]
    lappend macro_y1 [[$inst getBBox] yMax]
}
set lowest  [tcl::mathfunc::min {*}$macro_y0]
set highest [tcl::mathfunc::max {*}$macro_y1]

# Except at the west end. The SRAMs of column c0 have port 1's clock,
# chip select and low address pins on their west edge and on their corner
# of the margin, where the west margin is too narrow for a tapped row. With
# no row there, those pins' tie cells and antenna diodes had their nearest
# site in the c0|c1 channel, over 400 um away, and the antenna repair's
# legalizer could not reach that far (record 14). A short row segment in
# each margin from the core's west edge gives them sites beside the corner.
# The segment must cross the first met4 strap pair of the grid, whose VDD
# strap ends at about 46.1 um from the die edge, or its VDD rail floats.
set corner_length $::env(CORNER_ROW_LENGTH)
if {$corner_length > 0 && $corner_length < 50} {
    utl::error FLW 143 "tapcell.tcl: CORNER_ROW_LENGTH $corner_length um stops short of the first met4 strap pair"
}
set dbu [$block getDbUnitsPerMicron]
set core_x0 [[$block getCoreArea] xMin]
set strip_rows 0
set corner_rows 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $lowest || [$box yMin] >= $highest} {
        set site [$row getSite]
        set spacing [$row getSpacing]
        set sites [expr {int($corner_length * $dbu / $spacing)}]
        set name "[$row getName]_corner"
        set y [$box yMin]
        set orient [$row getOrient]
        odb::dbRow_destroy $row
        incr strip_rows
        if {$sites > 0} {
            odb::dbRow_create $block $name $site $core_x0 $y $orient HORIZONTAL $sites $spacing
            incr corner_rows
        }
    }
}
puts "tapcell.tcl: $strip_rows rows beyond the macro rows removed, $corner_rows made again at the west end ($corner_length um)"

set halo $::env(MACRO_HALO)
tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME) \
    -halo_width_x $halo -halo_width_y $halo

# Rows too short for a tap would leave cells out of reach of the well rule,
# so every row without a tap is removed.
set taps_by_y [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(TAP_CELL_NAME)} continue
    lassign [$inst getLocation] x y
    dict lappend taps_by_y $y $x
}

set removed 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set tapped 0
    if {[dict exists $taps_by_y [$box yMin]]} {
        foreach x [dict get $taps_by_y [$box yMin]] {
            if {$x >= [$box xMin] && $x < [$box xMax]} {
                set tapped 1
                break
            }
        }
    }
    if {!$tapped} {
        odb::dbRow_destroy $row
        incr removed
    }
}
set corner_rows [llength [lsearch -all -glob [lmap row [$block getRows] {$row getName}] *_corner]]
puts "tapcell.tcl: [llength [$block getRows]] rows, $removed without a tap removed, $corner_rows at the west corners"
