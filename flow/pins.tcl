# ------------------------------------------------------------------------------
# pins.tcl    Port placement of tdec by edge and channel
# ------------------------------------------------------------------------------

# Sourced by macros.tcl, whose column and row positions it uses.

set die    [$block getDieArea]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set pin_keepout 6.0

proc ports_matching {block patterns} {
    set names {}
    foreach bterm [$block getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    if {[llength $names] == 0} {
        utl::error FLW 20 "pins.tcl: no port matches $patterns"
    }
    return [lsort -dictionary $names]
}

# Pins are spread evenly over a span and snapped to the layer's tracks.
proc place_spread {names layer edge fixed low high pitch offset} {
    set count [llength $names]
    set step [expr {($high - $low) / $count}]
    if {$step < 2 * $pitch} {
        utl::error FLW 21 "pins.tcl: [llength $names] pins do not fit between $low and $high um"
    }
    set index 0
    foreach name $names {
        set along [expr {$low + ($index + 0.5) * $step}]
        set along [expr {round(($along - $offset) / $pitch) * $pitch + $offset}]
        if {$edge eq "south"} {
            place_pin -pin_name $name -layer $layer -location [list $along $fixed] \
                -pin_size {0.28 1.5} -force_to_die_boundary
        } else {
            place_pin -pin_name $name -layer $layer -location [list $fixed $along] \
                -pin_size {1.5 0.3} -force_to_die_boundary
        }
        incr index
    }
}

# ------------------------------------------------------------------------------
# Streams on the spine
# ------------------------------------------------------------------------------

# Carriers enter on the west edge and decoded words leave on the east edge,
# both over the height of the spine.
set spine_low  [expr {$south_top + $pin_keepout}]
set spine_high [expr {$north_y - $pin_keepout}]
place_spread [ports_matching $block {car_*}] met3 west 0 $spine_low $spine_high 0.68 0.34
place_spread [ports_matching $block {dec_*}] met3 east $die_x1 $spine_low $spine_high 0.68 0.34

# ------------------------------------------------------------------------------
# South channel mouths
# ------------------------------------------------------------------------------

# APB, scan, clocks and resets come in through the mouths of the four inner
# channels. The core clock enters between c1 and c2.
set mouth_groups {
    {pclk presetn apb_psel apb_penable apb_pwrite apb_paddr* apb_pready apb_pslverr}
    {clk rst_n apb_pwdata*}
    {apb_prdata*}
    {scan_en scan_mode scan_in* scan_out*}
}
foreach patterns $mouth_groups x0 [lrange $channel_x0 0 3] x1 [lrange $channel_x1 0 3] {
    place_spread [ports_matching $block $patterns] met2 south 0 \
        [expr {$x0 + $pin_keepout}] [expr {$x1 - $pin_keepout}] 0.46 0.23
}

set unplaced [lmap bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] > 0} continue
    $bterm getName
}]
if {[llength $unplaced] > 0} {
    utl::error FLW 22 "pins.tcl: ports without a place: $unplaced"
}
