# ------------------------------------------------------------------------------
# global_route.tcl    Routing resources before global routing
# ------------------------------------------------------------------------------

source $::env(TDEC_FLOW_DIR)/padding.tcl

# Capacity held back for the detailed router on each layer. Set here and not
# at floorplan, because the placer would read it and inflate the cells.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
