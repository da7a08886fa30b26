# ------------------------------------------------------------------------------
# antenna_diodes.tcl    Antenna diodes by net, and the nets that carry them
# ------------------------------------------------------------------------------
#
# usage: env DIODE_ODB=<database> openroad -exit -no_splash scripts/antenna_diodes.tcl
#
# Counts the diode_2 instances of a database by the net they stand on, and
# gives the nets by the number of diodes they carry, by the half-perimeter
# of their other pins, the nets into SRAM pins, and the nets with the most
# diodes. A report, not a check: it fails only when it cannot read the
# database or finds no standard cell.

if {![info exists ::env(DIODE_ODB)] || ![file readable $::env(DIODE_ODB)]} {
    puts "antenna_diodes: FAIL  cannot read DIODE_ODB"
    exit 1
}
read_db $::env(DIODE_ODB)
set block [ord::get_db_block]
set diode_master sky130_fd_sc_hd__diode_2

set cells 0
set diodes_on [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    incr cells
    if {[$master getName] ne $diode_master} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict incr diodes_on [$net getName]
        }
    }
}
if {$cells == 0} {
    puts "antenna_diodes: FAIL  no standard cells in $::env(DIODE_ODB)"
    exit 1
}

# Half-perimeter of a net's pins other than diodes, in um.
proc net_span {net diode_master} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq $diode_master} continue
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [$box xMin]
        lappend ys [$box yMin]
    }
    if {[llength $xs] < 2} {
        return 0.0
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                   + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
}

set total 0
set by_count [dict create]
set by_span [dict create]
set sram_nets 0
set sram_diodes 0
dict for {name count} $diodes_on {
    incr total $count
    set net [$block findNet $name]
    set bucket [expr {$count >= 20 ? "20 or more" : ($count >= 11 ? "11 to 19" : ($count >= 2 ? "2 to 10" : "1"))}]
    dict incr by_count $bucket
    set span [net_span $net $diode_master]
    set span_bucket [expr {$span < 200 ? "under 200" : ($span < 400 ? "200 to 400" : ($span < 1000 ? "400 to 1000" : "1000 or more"))}]
    dict incr by_span "$span_bucket nets"
    dict incr by_span "$span_bucket diodes" $count
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            incr sram_nets
            incr sram_diodes $count
            break
        }
    }
}

puts "antenna_diodes: database $::env(DIODE_ODB)"
puts "antenna_diodes: $cells standard cells, $total diodes on [dict size $diodes_on] nets"
puts "FIGURE diodes $total"
puts "FIGURE diode_nets [dict size $diodes_on]"
foreach bucket {"1" "2 to 10" "11 to 19" "20 or more"} {
    set n [expr {[dict exists $by_count $bucket] ? [dict get $by_count $bucket] : 0}]
    puts [format "antenna_diodes: nets with %-10s diodes %6d" $bucket $n]
}
foreach bucket {"under 200" "200 to 400" "400 to 1000" "1000 or more"} {
    set n [expr {[dict exists $by_span "$bucket nets"] ? [dict get $by_span "$bucket nets"] : 0}]
    set d [expr {[dict exists $by_span "$bucket diodes"] ? [dict get $by_span "$bucket diodes"] : 0}]
    puts [format "antenna_diodes: pins spread %-12s um  %6d nets %6d diodes" $bucket $n $d]
}
puts "antenna_diodes: $sram_nets nets into SRAM pins carry $sram_diodes diodes"
set ranked [lsort -integer -decreasing -stride 2 -index 1 $diodes_on]
foreach {name count} [lrange $ranked 0 19] {
    puts [format "antenna_diodes: %3d diodes, %6.0f um  %s" $count \
        [net_span [$block findNet $name] $diode_master] $name]
}
