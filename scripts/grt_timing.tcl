# ------------------------------------------------------------------------------
# grt_timing.tcl    Timing at the slow corner on the global route's parasitics
# ------------------------------------------------------------------------------
#
# openroad -exit scripts/grt_timing.tcl, from the project's root, with
# GRT_ODB naming a global-routed database (5_1_grt.odb) and, if set:
#   GRT_SDC         its constraints (default: the database's name with .sdc)
#   GRT_VIEWS       the flow's run-time SRAM views (default build/flow/views)
#   GRT_CONGESTION  the global router's congestion report, whose overflow is
#                   summed over its entries
#   GRT_REPORTS     a folder for the worst path, the worst endpoints and the
#                   slew and capacitance violators
#
# The flow's repair after the clock tree times the placement's estimate of
# the wires. This script times the wires of the global route instead, with
# the platform's RC and the slow Liberty alone (ss, 1.60 V, 100 C), and
# prints one line: setup WNS and TNS, hold WNS at that corner, the pins over
# the slew and capacitance limits, and the congestion report's overflow.
# It fails when an input is missing or a figure cannot be read.

proc grt_fail {msg} {
    puts "grt_timing: FAIL  $msg"
    exit 1
}

if {![info exists ::env(GRT_ODB)] || $::env(GRT_ODB) eq ""} {
    grt_fail "no database in GRT_ODB"
}
set odb $::env(GRT_ODB)
set sdc [file rootname $odb].sdc
if {[info exists ::env(GRT_SDC)] && $::env(GRT_SDC) ne ""} {
    set sdc $::env(GRT_SDC)
}
set views build/flow/views
if {[info exists ::env(GRT_VIEWS)] && $::env(GRT_VIEWS) ne ""} {
    set views $::env(GRT_VIEWS)
}
set liberty_files [list \
    $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
    $views/sky130_sram_2kbyte_1rw1r_32x512_8_slow.lib]
set rc_tcl $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set inputs [concat [list $odb $sdc $rc_tcl] $liberty_files]
set congestion ""
if {[info exists ::env(GRT_CONGESTION)] && $::env(GRT_CONGESTION) ne ""} {
    set congestion $::env(GRT_CONGESTION)
    lappend inputs $congestion
}
foreach path $inputs {
    if {![file readable $path]} {
        grt_fail "cannot read $path"
    }
}

foreach path $liberty_files {
    read_liberty $path
}
read_db $odb
read_sdc $sdc
source $rc_tcl
if {[catch {estimate_parasitics -global_routing} msg]} {
    grt_fail "no global route in $odb: $msg"
}

set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns [sta::worst_slack -min]
foreach value [list $setup_wns $setup_tns $hold_wns] {
    if {![string is double -strict $value]} {
        grt_fail "slack not read ($value)"
    }
}
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set violators [sta::redirect_string_end]
set over_pins [regexp -all -line {\(VIOLATED\)$} $violators]

set overflow -
if {$congestion ne ""} {
    set f [open $congestion]
    set text [read $f]
    close $f
    set entries [regexp -all -line {^violation type: } $text]
    set overflow 0
    set read 0
    foreach {_ value} [regexp -all -inline -line {overflow:([0-9]+)$} $text] {
        incr overflow $value
        incr read
    }
    if {$read != $entries} {
        grt_fail "$congestion: $entries entries, $read overflow figures read"
    }
}

if {[info exists ::env(GRT_REPORTS)] && $::env(GRT_REPORTS) ne ""} {
    file mkdir $::env(GRT_REPORTS)
    set f [open $::env(GRT_REPORTS)/slew_cap.txt w]
    puts $f $violators
    close $f
    report_checks -path_delay max -fields {cap slew fanout} -digits 3 > $::env(GRT_REPORTS)/worst_setup.txt
    report_checks -path_delay max -group_path_count 20 -format end > $::env(GRT_REPORTS)/setup_ends.txt
    report_checks -path_delay min -fields {cap slew fanout} -digits 3 > $::env(GRT_REPORTS)/worst_hold.txt
}

puts [format "grt_timing: ss  setup %.3f ns  tns %.2f ns  hold %.3f ns  slew and capacitance pins %d  overflow %s" \
          $setup_wns $setup_tns $hold_wns $over_pins $overflow]
