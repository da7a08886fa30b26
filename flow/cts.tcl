# ------------------------------------------------------------------------------
# cts.tcl    Timing repair after the clock tree
# ------------------------------------------------------------------------------

# Port budgets count from the mean clock arrival at the registers, which the
# constraints take from the built tree. They are read again here, before the
# repair that the stock tree step skips.
set ::clock_tree_built 1
read_sdc $::env(TDEC_FLOW_SDC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

source $::env(TDEC_FLOW_DIR)/padding.tcl
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

set cts_report $::env(REPORTS_DIR)/4_cts_timing.txt
estimate_parasitics -placement
tee -file $cts_report -quiet {report_wns -max -digits 3}
tee -file $cts_report -append -quiet {report_tns -max -digits 3}
tee -file $cts_report -append -quiet {report_worst_slack -min -digits 3}
tee -file $cts_report -append -quiet {report_clock_skew -digits 3}
tee -file $cts_report -append -quiet {report_checks -path_delay max -group_path_count 3 -format end -digits 3}
tee -file $cts_report -append -quiet {report_checks -path_delay min -group_path_count 3 -format end -digits 3}
puts [exec head -3 $cts_report]

# Clock and repair buffers get their supplies here, as every later stage
# expects.
global_connect
