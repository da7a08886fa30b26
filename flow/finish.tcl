# ------------------------------------------------------------------------------
# finish.tcl    Net names on the routed database (POST_DENSITY_FILL_TCL)
# ------------------------------------------------------------------------------
#
# A net named like an instance reads wrongly downstream: in SPEF the node
# "net:index" is taken for the instance's pin, and Yosys refuses a netlist
# where a cell and a wire share a name. Clock balancing used to name its
# delay buffers and their nets alike, and run 41's sign-off then lost the
# parasitics of 23 nets and could not read its netlist for power and
# gate-level simulation. Such nets take the suffix _net here; no shape
# changes. The stage copies or fills the routed database first, so the
# result is written again.

set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} continue
    if {[$block findNet ${name}_net] ne "NULL"} {
        utl::error FLW 130 "finish: net $name shares its name with an instance, and ${name}_net is taken"
    }
    $net rename ${name}_net
    incr renamed
}
utl::info FLW 131 "finish: $renamed nets renamed apart from the instances of the same name"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
