# ------------------------------------------------------------------------------
# sram_slew.tcl    Input transition at the SRAM address and mask pins
# ------------------------------------------------------------------------------
#
# openroad -exit scripts/sram_slew.tcl, from the project's root, with
# SRAM_ODB naming a placed or routed database and SRAM_SPEF, if set, its
# extracted parasitics at the slow corner; without it the wires are estimated
# from the placement.
# SRAM_SLEW_MAX gives the limit in ns (default 0.75).
#
# The kit's SRAM view limits addr0, addr1 and wmask0 to 0.04 ns, which no
# cell meets at the slow corner. The flow's run-time view holds them to
# 0.75 ns instead, and the sign-off holds them to the constraints' design-wide
# limit ([[timing.macro_pin]]), which is the kit's 1.5 ns. This script checks
# the 0.75 ns at the slow corner, and fails above it.

set lib_dir $::env(PDK_ROOT)/sky130A/libs.ref
set liberty_files [list \
    $lib_dir/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
    $lib_dir/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib]
set limit 0.75
if {[info exists ::env(SRAM_SLEW_MAX)] && $::env(SRAM_SLEW_MAX) ne ""} {
    set limit $::env(SRAM_SLEW_MAX)
}
if {![info exists ::env(SRAM_ODB)]} {
    puts "sram_slew: FAIL  no database in SRAM_ODB"
    exit 1
}
set inputs [concat $::env(SRAM_ODB) $liberty_files]
if {[info exists ::env(SRAM_SPEF)] && $::env(SRAM_SPEF) ne ""} {
    lappend inputs $::env(SRAM_SPEF)
}
foreach path $inputs {
    if {![file readable $path]} {
        puts "sram_slew: FAIL  cannot read $path"
        exit 1
    }
}

foreach path $liberty_files {
    read_liberty $path
}
read_db $::env(SRAM_ODB)
set ::clock_tree_built 1
source constraints/tdec_func.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(SRAM_SPEF)] && $::env(SRAM_SPEF) ne ""} {
    read_spef $::env(SRAM_SPEF)
    set source "extracted parasitics"
} else {
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    estimate_parasitics -placement
    set source "wires estimated from the placement"
}

set pins [get_pins -quiet {*/u_macro/addr0[*] */u_macro/addr1[*] */u_macro/wmask0[*]}]
if {[llength $pins] == 0} {
    puts "sram_slew: FAIL  no SRAM address or mask pins found"
    exit 1
}
set over 0
set worst 0.0
set worst_pin ""
foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || ![string is double -strict $slew]} {
        puts "sram_slew: FAIL  no slew at [get_full_name $pin]"
        exit 1
    }
    if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
    }
    if {$slew > $limit} {
        incr over
    }
}
puts [format "sram_slew: %d pins, worst %.3f ns at %s, limit %.2f ns, %s" \
    [llength $pins] $worst $worst_pin $limit $source]
if {$over > 0} {
    puts "sram_slew: FAIL  $over pins over $limit ns"
    exit 1
}
puts "sram_slew: PASS"
