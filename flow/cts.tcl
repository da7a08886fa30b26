# ------------------------------------------------------------------------------
# cts.tcl    Balance, trunk rule and timing repair after the clock tree
# ------------------------------------------------------------------------------

# Clock input buffers back at their pins
# The tree builder moves the driver of each net that it is given to the middle
# of that net's sinks: pclk_input_buffer ended 1 mm from its pin (run 40), and
# the port then drove 0.41 pF. Detailed placement below legalizes it again.
set block [ord::get_db_block]
set core  [$block getCoreArea]
foreach port {clk pclk} {
    set buffer [$block findInst ${port}_input_buffer]
    if {$buffer eq "NULL"} {
        utl::error FLW 92 "cts: no ${port}_input_buffer"
    }
    set master [$buffer getMaster]
    lassign [lrange [[$block findBTerm $port] getFirstPinLocation] 1 2] pin_x pin_y
    set x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

source $::env(TDEC_FLOW_DIR)/clock_balance.tcl
source $::env(TDEC_FLOW_DIR)/clock_slew.tcl

# ------------------------------------------------------------------------------
# Trunk rule
# ------------------------------------------------------------------------------

# The feed and the trunk get double width and spacing on met1 to met4. They
# are the only long clock wires above the unit gates, under 4 mm in all,
# so the rule costs the router little. The tree builder's own rule on its
# root nets is left off.
create_ndr -name clock_trunk \
    -width   {met1 0.28 met2 0.28 met3 0.6 met4 0.6} \
    -spacing {met1 0.28 met2 0.28 met3 0.6 met4 0.6}
foreach name {clk_buffered clk_trunk_west clk_trunk_east} {
    assign_ndr -ndr clock_trunk -net $name
}

# ------------------------------------------------------------------------------
# Constraints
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

# The tree builder moves each clock gate to the middle of its registers,
# away from the logic of its enable, which then drives up to 0.6 mm of wire
# from a drive-1 gate (12 ns of slew at sign-off in run 61). Slew,
# capacitance and fanout are repaired before timing.
source $::env(TDEC_FLOW_DIR)/padding.tcl
estimate_parasitics -placement
repair_design_helper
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
