# ------------------------------------------------------------------------------
# loop_margin.tcl    Metric loop slack with kit-update wire RC
# ------------------------------------------------------------------------------
#
# openroad -exit scripts/loop_margin.tcl, from the project's root, after the
# flow has placed the design. LOOP_ODB names another placed database,
# LOOP_SCALE=0 keeps the nominal wire capacitance, LOOP_STAGE=route estimates
# wires from a global route instead of the placement, and LOOP_MIN_SLACK sets
# the slack below which the script fails. LOOP_STAGE=netlist times a
# synthesized netlist (1_synth.odb) without wires, to compare mappings. The
# clocks are propagated on a database that holds a clock tree.

set odb_path build/flow/results/sky130hd/tdec/base/3_3_place_gp.odb
if {[info exists ::env(LOOP_ODB)]} {
    set odb_path $::env(LOOP_ODB)
}
set scaled 1
if {[info exists ::env(LOOP_SCALE)]} {
    set scaled $::env(LOOP_SCALE)
}
set stage placement
if {[info exists ::env(LOOP_STAGE)]} {
    set stage $::env(LOOP_STAGE)
}
set min_slack 0.5
if {[info exists ::env(LOOP_MIN_SLACK)]} {
    set min_slack $::env(LOOP_MIN_SLACK)
}
if {![file exists $odb_path]} {
    puts "loop_margin: FAIL  no database at $odb_path"
    exit 1
}

# ------------------------------------------------------------------------------
# Design and slow corner
# ------------------------------------------------------------------------------

read_db $odb_path
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8_slow.lib
source constraints/tdec_func.sdc

# ------------------------------------------------------------------------------
# Wire RC
# ------------------------------------------------------------------------------

# The flow's layer values are raised by 11% to the maximum-RC corner, and the
# capacitance by a further 12% on met1 and met2 and 8% on met3 to met5, as the
# kit update asks.
set max_rc 1.11
set layer_rc {
    li1  1.499e-04  7.176e-02  1.00
    met1 1.72375e-04 8.929e-04 1.12
    met2 1.36233e-04 8.929e-04 1.12
    met3 2.14962e-04 1.567e-04 1.08
    met4 1.48128e-04 1.567e-04 1.08
    met5 1.54087e-04 1.781e-05 1.08
}
foreach {layer capacitance resistance update} $layer_rc {
    if {!$scaled} {
        set update 1.0
    }
    set_layer_rc -layer $layer \
        -capacitance [expr {$capacitance * $max_rc * $update}] \
        -resistance [expr {$resistance * $max_rc}]
}
set_wire_rc -signal -layer met1
set_wire_rc -clock -layer met3

# ------------------------------------------------------------------------------
# Wires and report
# ------------------------------------------------------------------------------

if {$stage eq "route"} {
    set_routing_layers -signal met1-met4 -clock met3-met4
    set_global_routing_layer_adjustment met1-met4 0.3
    global_route -allow_congestion -verbose
    estimate_parasitics -global_routing
} elseif {$stage eq "placement"} {
    estimate_parasitics -placement
} elseif {$stage eq "netlist"} {
    # Cells alone, for a synthesized netlist that has no placement: the
    # figure compares mappings, and no limit applies to it.
} else {
    puts "loop_margin: FAIL  unknown LOOP_STAGE $stage"
    exit 1
}

# clock tree
set tree_cells [get_cells -quiet {clkbuf_leaf_* clkbuf_*_clk*}]
set clocks ideal
if {[llength $tree_cells] > 0} {
    set_propagated_clock [all_clocks]
    set clocks propagated
}

set loop_pins [get_pins -quiet -hierarchical {*u_siso/alpha[*]*/D *u_siso/beta[*]*/D}]
if {[llength $loop_pins] == 0} {
    puts "loop_margin: FAIL  no metric register found"
    exit 1
}
report_checks -path_delay max -to $loop_pins -format full_clock_expanded -digits 3
set loop_path [lindex [find_timing_paths -path_delay max -to $loop_pins] 0]
set slack [get_property $loop_path slack]
report_worst_slack -max -digits 3

set label [expr {$scaled ? "maximum RC with the kit update" : "maximum RC"}]
set label "$label, signal wires on met1 from the $stage, $clocks clocks"
if {$stage eq "netlist"} {
    puts [format "loop_margin: netlist  metric loop slack %.3f ns, no wires; no limit applies" $slack]
    exit 0
}
if {$slack < $min_slack} {
    puts [format "loop_margin: FAIL  metric loop slack %.3f ns, %s, below %.3f" $slack $label $min_slack]
    exit 1
}
puts [format "loop_margin: pass  metric loop slack %.3f ns, %s" $slack $label]
