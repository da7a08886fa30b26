# ------------------------------------------------------------------------------
# place_report.tcl    Timing summary after global placement
# ------------------------------------------------------------------------------

# Buffers that placement inserted get their supplies here, as every later
# stage expects.
global_connect

set timing_report $::env(REPORTS_DIR)/3_3_place_gp_timing.txt
tee -file $timing_report -quiet {report_wns -max -digits 3}
tee -file $timing_report -append -quiet {report_tns -max -digits 3}
tee -file $timing_report -append -quiet {report_worst_slack -min -digits 3}
tee -file $timing_report -append -quiet {report_checks -path_delay max -group_path_count 3 -format end -digits 3}
tee -file $timing_report -append -quiet {report_checks -path_delay max -digits 3 -fields {slew capacitance fanout}}
tee -file $timing_report -append -quiet {report_design_area}
puts [exec head -3 $timing_report]

# ------------------------------------------------------------------------------
# Unconstrained endpoints
# ------------------------------------------------------------------------------

# Test enables are reached only from scan_en, whose paths the flow does not
# time, and are the only endpoints allowed to be unconstrained here.
tee -variable setup_report -quiet {check_setup -verbose -unconstrained_endpoints}
set unconstrained {}
foreach line [split $setup_report "\n"] {
    set pin [string trim $line]
    if {$pin eq "" || [string match *unconstrained* $pin]} continue
    set sta_pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin]]
    if {[llength $sta_pin] == 1 && [get_property $sta_pin lib_pin_name] eq "SCE"} continue
    lappend unconstrained $pin
}
if {[llength $unconstrained] > 0} {
    utl::error FLW 40 "[llength $unconstrained] unconstrained endpoints: [lrange $unconstrained 0 9]"
}

# The layout picture is drawn from this DEF.
write_def $::env(RESULTS_DIR)/3_3_place_gp.def
