# ------------------------------------------------------------------------------
# banned_cells.tcl    Instances of the cell families the kit update bans
# ------------------------------------------------------------------------------

# BANNED_MAX sets a limit on the count (0 for the ECO database). Without it
# the count is reported only, as the base database is built on the old kit.
set revisit_pct 5.0

set odb_path build/flow/results/sky130hd/tdec/base/3_3_place_gp.odb
if {[info exists ::env(FIGURE_ODB)]} {
    set odb_path $::env(FIGURE_ODB)
}
if {![file readable $odb_path]} {
    puts "banned_cells: FAIL  cannot read $odb_path"
    exit 1
}
set limit ""
if {[info exists ::env(BANNED_MAX)] && $::env(BANNED_MAX) ne ""} {
    set limit $::env(BANNED_MAX)
    if {![string is integer -strict $limit] || $limit < 0} {
        puts "banned_cells: FAIL  BANNED_MAX is not a count: $limit"
        exit 1
    }
}

read_db $odb_path
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Banned families
# ------------------------------------------------------------------------------

set banned_patterns {
    {^sky130_fd_sc_hd__dlygate4sd[0-9]+_[0-9]+$}
    {^sky130_fd_sc_hd__dlymetal6s[0-9]+s_[0-9]+$}
    {^sky130_fd_sc_hd__clkdlybuf4s[0-9]+_[0-9]+$}
    {^sky130_fd_sc_hd__clkbuf_1$}
    {^sky130_fd_sc_hd__clkinv_1$}
    {^sky130_fd_sc_hd__lpflow_clkbufkapwr_1$}
    {^sky130_fd_sc_hd__lpflow_clkinvkapwr_1$}
    {^sky130_fd_sc_hd__a2111oi?_[0-9]+$}
    {^sky130_fd_sc_hd__o2111ai?_[0-9]+$}
}

# ------------------------------------------------------------------------------
# Count
# ------------------------------------------------------------------------------

# Taps, fill, decap and end caps are left out. Diodes and tie cells are
# counted, as in the changed-instance count of the ECO.
set cell_count   0
set diode_count  0
set tie_count    0
set banned_count 0
set by_master    [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[$master isBlock] || [$master isFiller] || [$master isEndCap]
        || [$master getType] eq "CORE_WELLTAP" || [string match *decap* $name]} {
        continue
    }
    incr cell_count
    if {[string match *__diode_* $name]} {
        incr diode_count
    }
    if {[string match *__conb_* $name]} {
        incr tie_count
    }
    foreach pattern $banned_patterns {
        if {[regexp $pattern $name]} {
            incr banned_count
            dict incr by_master $name
            break
        }
    }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

if {$cell_count == 0} {
    puts "banned_cells: FAIL  no standard cells in $odb_path"
    exit 1
}
set share [expr {100.0 * $banned_count / $cell_count}]
puts "banned_cells: database $odb_path"
puts [format "banned_cells: %d standard-cell instances, of which %d diodes and %d tie cells" \
    $cell_count $diode_count $tie_count]
foreach {name count} [lsort -stride 2 -index 1 -integer -decreasing $by_master] {
    puts [format "banned_cells: %-36s %6d" $name $count]
}
puts "FIGURE banned_count $banned_count"
puts [format "FIGURE banned_pct %.3f" $share]
puts "FIGURE hold_revisit [expr {$share > $revisit_pct ? "yes" : "no"}]"
puts [format "banned_cells: the hold strategy of the base is revisited above %.0f %%" $revisit_pct]
if {$limit ne ""} {
    if {$banned_count > $limit} {
        puts "banned_cells: FAIL  $banned_count banned instances, limit $limit"
        exit 1
    }
    puts "banned_cells: pass  limit $limit"
}
