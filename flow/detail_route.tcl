# ==============================================================================
# detail_route.tcl: decaps, then detailed routing
# ==============================================================================

source flow/libraries.tcl
read_db $::env(FLOW_DIR)/5_1_global_route.odb
set layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $layers -clock $::env(CLOCK_ROUTING_LAYERS)

# Decaps go in before the router, which then keeps Metal1 clear of them.
# The narrowest gaps take plain fill, since no decap is one or two sites.
filler_placement -prefix DECAP_ [concat $::env(DECAP_CELLS) sg13g2_fill_2 sg13g2_fill_1]
global_connect

detailed_route -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS) -verbose 1 \
  -output_drc $::env(FLOW_DIR)/logs/5_2_route_drc.rpt
check_antennas

write_db $::env(FLOW_DIR)/5_2_route.odb
