# ==============================================================================
# global_route.tcl: global routing, repair and antenna diodes
# ==============================================================================

source flow/libraries.tcl
source flow/port_buffers.tcl
source flow/pin_diodes.tcl
read_db $::env(FLOW_DIR)/4_cts.odb
set ::clock_tree_built 1
foreach sdc $::env(FLOW_SDC) {
  read_sdc $sdc
}
source flow/rc.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------ pin diodes
# A diode beside each SRAM input and each gate that an SRAM output drives
# (flow/pin_diodes.tcl), before the first route
set diodes [pin_diodes_update]
pin_diodes_legalize [dict get $diodes new]
global_connect

# ------------------------------------------------------------------ route
set layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $layers -clock $::env(CLOCK_ROUTING_LAYERS)
# Routing holds back more of Metal2 and Metal3, where the cells' pins are
# reached, and less above.
set_global_routing_layer_adjustment Metal2 $::env(GRT_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(GRT_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) $::env(GRT_ADJUST_UPPER)
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $::env(FLOW_DIR)/logs/5_1_congestion.rpt

# ------------------------------------------------------------------ repair
# The port budgets count from the mean clock arrival, so the constraints are
# read again once the routed wires are estimated, and the estimate is made
# again after them.
global_route -start_incremental
estimate_parasitics -global_routing
foreach sdc $::env(FLOW_SDC) {
  read_sdc $sdc
}
estimate_parasitics -global_routing
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
# The repairs may put a buffer at a diode's pin: the diode follows its pin,
# and a new gate on an SRAM output gets one.
set diodes [pin_diodes_update]
detailed_placement
pin_diodes_fix [dict get $diodes new]
global_connect
global_route -end_incremental
check_pin_diodes

# ------------------------------------------------------------------ antennas
repair_antennas_all_nets $::env(DIODE_CELL) -iterations 5 -ratio_margin 30
check_antennas
global_connect

# ------------------------------------------------------------------ report
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -corner slow -group_path_count 3 -digits 3
report_design_area

write_db $::env(FLOW_DIR)/5_1_global_route.odb
