# ------------------------------------------------------------------------------
# detail_route_round.tcl    Detailed routing continued from a routed database
# ------------------------------------------------------------------------------

# Reads a routed database and routes it again. On a routed database the
# router keeps the wires it finds: its passes 0 to 2 route only nets without
# wires, and from pass 3 on it repairs the violations that are left, with the
# costs of its own schedule. The router writes the database after every pass
# into ROUTE_SNAPSHOTS (drt_iterN.odb), so that flow/route_rounds.sh can stop
# it once the count has stopped falling, or resume after a stop.

foreach name {ROUTE_IN ROUTE_OUT ROUTE_END_ITER ROUTE_DRC ROUTE_SNAPSHOTS} {
    if {![info exists ::env($name)]} {
        puts "detail_route_round: FAIL  $name is not set"
        exit 1
    }
}
if {![file readable $::env(ROUTE_IN)]} {
    puts "detail_route_round: FAIL  cannot read $::env(ROUTE_IN)"
    exit 1
}

read_db $::env(ROUTE_IN)

# On a routed database the router can stop in its first pass on a pin whose
# access it cannot build again (DRT-1231), or after a pass on a net whose
# wires no longer reach all its pins (DRT-0206). The nets of such pins, and
# such nets as "net NAME", listed in ROUTE_UNROUTE by flow/route_rounds.sh,
# lose their wires and are routed anew.
set block [ord::get_db_block]
if {[info exists ::env(ROUTE_UNROUTE)] && [file readable $::env(ROUTE_UNROUTE)]} {
    set stream [open $::env(ROUTE_UNROUTE)]
    set pins [split [string trim [read $stream]] "\n"]
    close $stream
    set unrouted 0
    foreach pin $pins {
        if {[regexp {^net (.+)$} $pin -> net_name]} {
            set net [$block findNet $net_name]
            if {$net eq "NULL"} {
                puts "detail_route_round: FAIL  no net $net_name"
                exit 1
            }
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
                incr unrouted
            }
            continue
        }
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} {
            puts "detail_route_round: FAIL  no instance for pin $pin"
            exit 1
        }
        set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            puts "detail_route_round: FAIL  no net on pin $pin"
            exit 1
        }
        set wire [[$iterm getNet] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr unrouted
        }
    }
    utl::info FLW 130 "detail_route_round: wires of $unrouted nets removed for [llength $pins] pins"
}
set_debug_level DRT snapshot 1
detailed_route_debug -snapshot_dir $::env(ROUTE_SNAPSHOTS)
detailed_route -output_drc $::env(ROUTE_DRC) -droute_end_iter $::env(ROUTE_END_ITER) -verbose 1
write_db $::env(ROUTE_OUT)
