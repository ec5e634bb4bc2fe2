# ==============================================================================
# detail_place.tcl: port buffers, electrical repair and legal placement
# ==============================================================================

source flow/libraries.tcl
source flow/port_buffers.tcl
read_db $::env(FLOW_DIR)/3_2_scan_stitch.odb
foreach sdc $::env(FLOW_SDC) {
  read_sdc $sdc
}
source flow/rc.tcl
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# ------------------------------------------------------------------ repair
buffer_ports -inputs -outputs
# buffer_ports gave four stream inputs of release 1.0 no buffer of their
# own: each net already loaded a long-wire buffer of timing-driven global
# placement, up to 911 um from the pin. Such a buffer goes to the pin.
place_port_buffers_at_pins

# Hold every port net (do-not-touch), the short net between a port and its
# buffer, so that no later timing repair removes the buffer: a port left on
# a long internal net is modelled less closely by the block's Liberty view.
hold_port_buffers
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
global_connect

# ------------------------------------------------------------------ legalize
detailed_placement
optimize_mirroring
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
detailed_placement
check_placement -verbose
check_port_buffers
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# ------------------------------------------------------------------ report
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -corner fast -group_path_count 3 -digits 3
report_design_area

write_db $::env(FLOW_DIR)/3_3_place.odb
