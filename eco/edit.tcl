# ------------------------------------------------------------------------------
# edit.tcl    Banned cells replaced and timing repaired
# ------------------------------------------------------------------------------
#
# Run from the project's root by eco/eco.mk on the updated kit, and by
# flow/route_repair.sh on the routed base with the flow's own kit.
# ECO_KIT is a kit folder (lib/, setRC.tcl, dont_use.txt); ECO_LIB_DIR,
# ECO_RC_TCL and ECO_BANNED (a file of barred cells, one a line; an empty
# file bars none) stand in for its parts. ECO_REPAIR picks the repair steps
# (design, setup, hold), ECO_HOLD_MARGIN the hold margin in ns, and
# ECO_CLOCK_SPLIT=1 splits slow clock nets first (eco/clock_split.tcl).

foreach name {ECO_BASE_ODB ECO_SPEF_SLOW ECO_SPEF_FAST ECO_VIEWS ECO_OUT_ODB ECO_REPORTS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "edit: FAIL  $name is not set"
        exit 1
    }
}
proc kit_part {name part} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        set path $::env($name)
    } elseif {[info exists ::env(ECO_KIT)] && $::env(ECO_KIT) ne ""} {
        set path $::env(ECO_KIT)/$part
    } else {
        puts "edit: FAIL  neither $name nor ECO_KIT is set"
        exit 1
    }
    if {![file readable $path]} {
        puts "edit: FAIL  cannot read $path"
        exit 1
    }
    return $path
}
set lib_dir     [kit_part ECO_LIB_DIR lib]
set rc_tcl      [kit_part ECO_RC_TCL setRC.tcl]
set banned_file [kit_part ECO_BANNED dont_use.txt]
set repair_steps {design setup hold}
if {[info exists ::env(ECO_REPAIR)]} {
    set repair_steps $::env(ECO_REPAIR)
}
set hold_margin 0.05
if {[info exists ::env(ECO_HOLD_MARGIN)] && $::env(ECO_HOLD_MARGIN) ne ""} {
    set hold_margin $::env(ECO_HOLD_MARGIN)
}
set reports $::env(ECO_REPORTS)
file mkdir $reports
set ::env(TDEC_FLOW_DIR) [file normalize flow]

# ------------------------------------------------------------------------------
# Kit and base database
# ------------------------------------------------------------------------------

set sram sky130_sram_2kbyte_1rw1r_32x512_8
define_corners slow fast
read_liberty -corner slow $lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner slow $::env(ECO_VIEWS)/${sram}_slow.lib
read_liberty -corner fast $lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib
read_liberty -corner fast $::env(ECO_VIEWS)/${sram}_fast.lib
read_db $::env(ECO_BASE_ODB)
set block [ord::get_db_block]

# Nets named like an instance take the suffix _net, as in extraction
# (eco/extract.tcl), so that the parasitics find them.
source flow/net_names.tcl
puts "edit: [rename_nets_apart $block] nets renamed apart from the instances of the same name"

# The flow's constraints, with both scan controls free as in the flow
set ::env(TDEC_SCAN_FREE) 1
set ::clock_tree_built 1
read_sdc constraints/tdec_func.sdc
set_propagated_clock [all_clocks]

source $rc_tcl
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)

# ------------------------------------------------------------------------------
# Barred cells
# ------------------------------------------------------------------------------

set channel [open $banned_file r]
set kit_dont_use [split [string trim [read $channel]] "\n"]
close $channel
set flow_dont_use {}
if {[info exists ::env(ECO_DONT_USE)]} {
    set flow_dont_use $::env(ECO_DONT_USE)
}
set_dont_use [concat $kit_dont_use $flow_dont_use]

# ------------------------------------------------------------------------------
# Timing report
# ------------------------------------------------------------------------------

proc report_state {label} {
    set file $::reports/timing_$label.rpt
    set summary {}
    foreach corner {slow fast} {
        lappend summary [format "%-5s setup %8.3f ns  tns %10.3f ns  hold %8.3f ns" $corner \
            [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
            [worst_slack -corner $corner -min]]
    }
    lappend summary [format "violations: slew %d  capacitance %d" \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
    sta::redirect_file_begin $file
    puts [join $summary "\n"]
    report_checks -path_delay max -group_path_count 5 -format end -digits 3
    report_checks -path_delay min -group_path_count 5 -format end -digits 3
    sta::redirect_file_end
    foreach line $summary {
        puts "edit: $label  $line"
    }
}

report_state base

# ------------------------------------------------------------------------------
# Start of the change
# ------------------------------------------------------------------------------

# Name, master, place and orientation of every standard cell before the
# change, so that changed cells can be told from the rest.
proc is_standard_cell {master} {
    set name [$master getName]
    return [expr {![$master isBlock] && ![$master isFiller] && ![$master isEndCap]
                  && [$master getType] ne "CORE_WELLTAP" && ![string match *decap* $name]}]
}
remove_fillers
set start [dict create]
foreach inst [$block getInsts] {
    if {[is_standard_cell [$inst getMaster]]} {
        dict set start [$inst getName] [list [[$inst getMaster] getName] \
            {*}[$inst getLocation] [$inst getOrient]]
    }
}
puts "edit: [dict size $start] standard cells in the base"

# The incremental router follows every edit from here on. The repair then
# times the changed nets by the Liberty's wire load models (EST-0027), and
# the others by their extracted parasitics. With the placement as the source
# of estimates, repair_timing stopped with GRT-0703 in the router, and the
# router marks no net when it is started after the edits.
source flow/global_route.tcl
set_routing_layers -signal met1-met4 -clock met3-met4
global_route -start_incremental

# ------------------------------------------------------------------------------
# Replacement rules
# ------------------------------------------------------------------------------

set prefix sky130_fd_sc_hd__

# In-place swaps, pins alike. A clock cell that drives nothing is a dummy
# load of the tree; it becomes the plain cell of the same footprint and
# nearly the same input capacitance, so that the tree keeps its balance.
set swap_clock {
    clkbuf_1             clkbuf_2
    clkinv_1             clkinv_2
    lpflow_clkbufkapwr_1 lpflow_clkbufkapwr_2
    lpflow_clkinvkapwr_1 lpflow_clkinvkapwr_2
}
set swap_plain {
    clkbuf_1             buf_1
    clkinv_1             inv_1
    lpflow_clkbufkapwr_1 buf_1
    lpflow_clkinvkapwr_1 inv_1
}

# Delay cells become a buffer of the same footprint or smaller. The hold
# repair below then adds delay only where a path needs it.
set delay_families {dlygate4sd*_* dlymetal6s*_* clkdlybuf4s*_*}
set delay_buffer buf_1

# The 2111 gates split into a two-input gate and a four-input gate with one
# inverted input: a2111oi = nor4b(B1, C1, D1, nand2(A1, A2)), and alike for
# the others. Drive 0 and 1 both map to drive 1.
set split_rules {
    a2111oi {nand2_1 nor4b  {A1 A A2 B} {B1 A C1 B D1 C} D_N Y}
    a2111o  {nand2_1 or4b   {A1 A A2 B} {B1 A C1 B D1 C} D_N X}
    o2111ai {nor2_1  nand4b {A1 A A2 B} {B1 B C1 C D1 D} A_N Y}
    o2111a  {nor2_1  and4b  {A1 A A2 B} {B1 B C1 C D1 D} A_N X}
}

proc master_of {name} {
    set master [[ord::get_db] findMaster $::prefix$name]
    if {$master eq "NULL"} {
        puts "edit: FAIL  no cell $::prefix$name in the kit"
        exit 1
    }
    return $master
}

proc drives_nothing {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set net [$iterm getNet]
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
                return 0
            }
        }
    }
    return 1
}

proc on_clock_net {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

# ------------------------------------------------------------------------------
# Replacement
# ------------------------------------------------------------------------------

set replaced [dict create]
set added_names {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[lsearch -exact $kit_dont_use $master_name] < 0} {
        continue
    }
    set cell [string range $master_name [string length $prefix] end]
    set family [regsub {_[0-9]+$} $cell ""]
    set drive  [regsub {^.*_} $cell ""]
    set name   [$inst getName]

    # Swaps in place
    if {[dict exists $swap_clock $cell]} {
        if {[on_clock_net $inst] && ![drives_nothing $inst]} {
            set target [dict get $swap_clock $cell]
        } else {
            set target [dict get $swap_plain $cell]
        }
        $inst swapMaster [master_of $target]
        dict lappend replaced "$cell -> $target" $name
        continue
    }
    set delay_cell 0
    foreach pattern $delay_families {
        if {[string match $pattern $cell]} {
            set delay_cell 1
        }
    }
    if {$delay_cell} {
        $inst swapMaster [master_of $delay_buffer]
        dict lappend replaced "$cell -> $delay_buffer" $name
        continue
    }

    # Two-cell split
    if {![dict exists $split_rules $family]} {
        puts "edit: FAIL  no replacement for $name ($cell)"
        exit 1
    }
    lassign [dict get $split_rules $family] first_cell second_family first_pins second_pins \
        inverted_pin output_pin
    set second_cell ${second_family}_[expr {$drive eq "0" ? 1 : $drive}]

    set nets [dict create]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL"} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    set location [$inst getLocation]
    set orient   [$inst getOrient]
    odb::dbInst_destroy $inst

    # The second gate drives the output and keeps the instance's name
    set second [odb::dbInst_create $block [master_of $second_cell] $name]
    set first  [odb::dbInst_create $block [master_of $first_cell] ${name}_split]
    set middle [odb::dbNet_create $block ${name}_split_net]
    foreach {pin first_pin} $first_pins {
        [$first findITerm $first_pin] connect [dict get $nets $pin]
    }
    [$first findITerm Y] connect $middle
    foreach {pin second_pin} $second_pins {
        [$second findITerm $second_pin] connect [dict get $nets $pin]
    }
    [$second findITerm $inverted_pin] connect $middle
    [$second findITerm $output_pin] connect [dict get $nets $output_pin]
    foreach part [list $second $first] {
        $part setOrient $orient
        $part setLocation {*}$location
        $part setPlacementStatus PLACED
    }
    lappend added_names ${name}_split
    dict lappend replaced "$cell -> $first_cell + $second_cell" $name
}
global_connect

puts "edit: replacements"
set replaced_count 0
dict for {rule names} $replaced {
    puts [format "edit:   %-44s %6d" $rule [llength $names]]
    incr replaced_count [llength $names]
}
puts "edit: $replaced_count banned instances replaced, [llength $added_names] cells added"

# The split gates' nets carry no wire parasitics, so this report and the
# next are optimistic on every net that the change touched.
report_state replaced

# ------------------------------------------------------------------------------
# Input ports
# ------------------------------------------------------------------------------

# Each input port that switches drives a buffer of its own (sign-off
# 'electrical'). Scan stitching joins a chain's first register to its scan
# input port directly, so a port that drives a register's pin gets a buffer
# here, placed at the port and legalized below with the other new cells.
set port_buffers {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || $net eq "NULL"} {
        continue
    }
    set registers 0
    foreach iterm [$net getITerms] {
        if {[regexp {^sky130_fd_sc_hd__(s?e?df|dlx)} [[[$iterm getInst] getMaster] getName]]} {
            incr registers
        }
    }
    if {$registers == 0} {
        continue
    }
    set port [$bterm getName]
    set base_name port_buffer_[regsub -all {[^A-Za-z0-9]+} $port _]
    if {[$block findInst $base_name] ne "NULL" || [$block findNet ${base_name}_net] ne "NULL"} {
        puts "edit: FAIL  $base_name is taken"
        exit 1
    }
    set loads [$net getITerms]
    set buffered [odb::dbNet_create $block ${base_name}_net]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $buffered
    }
    set buffer [odb::dbInst_create $block [master_of buf_4] $base_name]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffered
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set core [$block getCoreArea]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend port_buffers $port
}
global_connect
puts "edit: [llength $port_buffers] input ports given a buffer: $port_buffers"

# ------------------------------------------------------------------------------
# Clock nets
# ------------------------------------------------------------------------------

# With ECO_CLOCK_SPLIT set to 1, clock nets whose sinks have slowed in
# routing are split (eco/clock_split.tcl). The kit-update ECO keeps the
# clock tree as it is.
if {[info exists ::env(ECO_CLOCK_SPLIT)] && $::env(ECO_CLOCK_SPLIT) eq "1"} {
    source eco/clock_split.tcl
    global_connect
    puts "edit: $clock_split_count clock nets split"
    report_state clock_split
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

source flow/padding.tcl
if {"design" in $repair_steps} {
    repair_design
}
if {"setup" in $repair_steps} {
    repair_timing -setup -skip_last_gasp
}
if {"hold" in $repair_steps} {
    repair_timing -hold -hold_margin $hold_margin
}

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------

# Unchanged cells are locked, and so are resized cells that are no wider
# than before, since they still fit where they stand. Only new and widened
# cells move, so the clock tree's dummy loads stay in place too.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name] || [$inst getPlacementStatus] ne "PLACED"} {
        continue
    }
    set width_before [[[ord::get_db] findMaster [lindex [dict get $start $name] 0]] getWidth]
    if {[[$inst getMaster] getWidth] <= $width_before} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
report_state repaired

# ------------------------------------------------------------------------------
# Changed cells and their nets
# ------------------------------------------------------------------------------

set changed {added 0 resized 0 moved 0}
set touched_nets [dict create]
foreach inst [$block getInsts] {
    if {![is_standard_cell [$inst getMaster]]} {
        continue
    }
    set name [$inst getName]
    if {![dict exists $start $name]} {
        dict incr changed added
    } else {
        lassign [dict get $start $name] master x y orient
        if {$master ne [[$inst getMaster] getName]} {
            dict incr changed resized
        } elseif {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
            dict incr changed moved
        } else {
            continue
        }
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] eq "SIGNAL"} {
            dict set touched_nets [$net getName] $net
        }
    }
}
set removed 0
dict for {name record} $start {
    if {[$block findInst $name] eq "NULL"} {
        incr removed
    }
}
dict set changed removed $removed
puts "edit: changed cells $changed"

# Wires of every net whose pins changed or moved are destroyed, so that the
# detailed router routes them again from the new guides.
set destroyed 0
dict for {name net} $touched_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "edit: wires of $destroyed nets destroyed for rerouting"

# ------------------------------------------------------------------------------
# Incremental global route
# ------------------------------------------------------------------------------

global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt

# Every changed net needs guides, and each of its pins should lie in one.
proc covered {iterm guides} {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach guide $guides {
        set area [$guide getBox]
        if {$x >= [$area xMin] && $x <= [$area xMax] && $y >= [$area yMin] && $y <= [$area yMax]} {
            return 1
        }
    }
    return 0
}
set unguided {}
set uncovered 0
dict for {name net} $touched_nets {
    set guides [$net getGuides]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    if {[llength $guides] == 0} {
        lappend unguided $name
        continue
    }
    foreach iterm [$net getITerms] {
        if {![covered $iterm $guides]} {
            incr uncovered
            break
        }
    }
}
if {[llength $unguided] > 0} {
    puts "edit: FAIL  [llength $unguided] changed nets have no guide: [lrange $unguided 0 9]"
    exit 1
}
puts "edit: [dict size $touched_nets] changed nets, $uncovered with a pin outside their guides"

# ------------------------------------------------------------------------------
# Supplies and result
# ------------------------------------------------------------------------------

global_connect
set unpowered 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unpowered
        }
    }
}
if {$unpowered > 0} {
    puts "edit: FAIL  $unpowered supply pins left unconnected"
    exit 1
}

# Nets that the edits add and that are named like an instance take the
# suffix _net (flow/net_names.tcl).
puts "edit: [rename_nets_apart $block] nets renamed apart from the instances of the same name"

write_db $::env(ECO_OUT_ODB)
