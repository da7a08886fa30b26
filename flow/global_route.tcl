# ------------------------------------------------------------------------------
# global_route.tcl    Routing resources before global routing
# ------------------------------------------------------------------------------

source $::env(TDEC_FLOW_DIR)/padding.tcl

# Capacity held back for the detailed router on each layer. Set here and not
# at floorplan, because the placer would read it and inflate the cells. With
# the kit's 0.2 on met1 the global route of run 19 looked half as congested,
# and detailed routing then found three quarters of its violations on met1,
# where pin access takes more than 0.2 of the tracks. met3 and met4 carry no
# cell pins, and met3 is the layer that the spine runs out of, so they keep
# 0.1 (runs 36 and 37).
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.2
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1

# The tree builder's nets carried a double-spacing rule. Where a round of
# global routing ends with overflow, the router drops that rule from some of
# them and starts another round, which took over 40 iterations on this design
# (GRT-0273). The builder now applies no rule, and any other rule but the
# trunk's is dropped before the first round.
set rule_nets 0
foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] ne "clock_trunk"} {
        $net setNonDefaultRule NULL
        incr rule_nets
    }
}
utl::info FLW 91 "global_route: non-default rule dropped from $rule_nets nets"

# The stock script routes the nets of its power recovery again without
# -allow_congestion, which stops the stage on the overflow that the first
# round let through. The flag is passed on to those incremental rounds.
if {[info commands ::tdec_stock_global_route] eq ""} {
    rename ::global_route ::tdec_stock_global_route
    proc ::global_route {args} {
        if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
            lappend args -allow_congestion
        }
        ::tdec_stock_global_route {*}$args
    }
}

# The stock script repairs antennas without a margin. The sign-off's rule
# needs 30% (record 09, section 7), so the margin is added to the call.
# Its routing of the new diodes must let overflow through as the first
# round did, or it spends its iterations on the spine's overflow (run 69).
if {[info commands ::tdec_stock_repair_antennas] eq ""} {
    rename ::repair_antennas ::tdec_stock_repair_antennas
    proc ::repair_antennas {args} {
        if {"-ratio_margin" ni $args} {
            lappend args -ratio_margin 30
        }
        if {"-allow_congestion" ni $args} {
            lappend args -allow_congestion
        }
        utl::info FLW 142 "global_route: repair_antennas $args"
        ::tdec_stock_repair_antennas {*}$args
    }
}
