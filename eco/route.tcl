# ------------------------------------------------------------------------------
# route.tcl    Detailed routing, antennas and fill of the ECO
# ------------------------------------------------------------------------------
#
# Run by eco/eco.mk from the project's root. ECO_ROUTE_ARGS adds options to
# detailed_route, ECO_ANTENNA_ROUNDS caps the rounds of antenna repair, and
# ECO_UNROUTE names a file of pins whose nets are routed anew.

foreach name {ECO_IN_ODB ECO_OUT_ODB ECO_OUT_DEF ECO_FILL_CELLS ECO_REPORTS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "route: FAIL  $name is not set"
        exit 1
    }
}
set route_args {}
if {[info exists ::env(ECO_ROUTE_ARGS)]} {
    set route_args $::env(ECO_ROUTE_ARGS)
}
set antenna_rounds 3
if {[info exists ::env(ECO_ANTENNA_ROUNDS)] && $::env(ECO_ANTENNA_ROUNDS) ne ""} {
    set antenna_rounds $::env(ECO_ANTENNA_ROUNDS)
}
set reports $::env(ECO_REPORTS)
file mkdir $reports

read_db $::env(ECO_IN_ODB)

# The router stops on a pin whose access it cannot build on the routed
# database (DRT-1231), on nets the ECO did not touch. eco/eco.mk lists such
# pins in ECO_UNROUTE, and their nets lose their wires and are routed anew.
if {[info exists ::env(ECO_UNROUTE)] && [file readable $::env(ECO_UNROUTE)]} {
    set block [ord::get_db_block]
    set stream [open $::env(ECO_UNROUTE)]
    set pins [split [string trim [read $stream]] "\n"]
    close $stream
    set unrouted 0
    foreach pin $pins {
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} {
            puts "route: FAIL  no instance for pin $pin"
            exit 1
        }
        set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            puts "route: FAIL  no net on pin $pin"
            exit 1
        }
        set wire [[$iterm getNet] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr unrouted
        }
    }
    puts "route: wires of $unrouted nets removed for [llength $pins] pins without access"
}

# ------------------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------------------

set_routing_layers -signal met1-met4 -clock met3-met4
proc route_once {label} {
    global reports route_args
    detailed_route -output_drc $reports/route_$label.drc -verbose 1 {*}$route_args
}
route_once first

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

# Rerouted long nets can break the antenna rules again, so repair and
# routing repeat until the check is clean or the rounds run out.
set round 0
set violations [check_antennas -report_file $reports/antenna_0.rpt]
while {$violations > 0 && $round < $antenna_rounds} {
    incr round
    puts "route: antenna round $round, $violations nets break the rules"
    if {![repair_antennas]} {
        break
    }
    route_once antenna_$round
    set violations [check_antennas -report_file $reports/antenna_$round.rpt]
}
puts "route: $violations nets break the antenna rules after $round rounds of repair"

# ------------------------------------------------------------------------------
# Fill and supplies
# ------------------------------------------------------------------------------

filler_placement $::env(ECO_FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(ECO_OUT_ODB)
write_def $::env(ECO_OUT_DEF)
