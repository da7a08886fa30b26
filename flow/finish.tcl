# ------------------------------------------------------------------------------
# finish.tcl    Net names on the routed database (POST_DENSITY_FILL_TCL)
# ------------------------------------------------------------------------------
#
# Nets named like an instance take the suffix _net (flow/net_names.tcl).
# The stage copies or fills the routed database first, so the result is
# written again.

source [file join [file dirname [info script]] net_names.tcl]
set renamed [rename_nets_apart [ord::get_db_block]]
utl::info FLW 131 "finish: $renamed nets renamed apart from the instances of the same name"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
