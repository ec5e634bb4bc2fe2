# ==============================================================================
# final.tcl: fill, final database, netlist and parasitics
# ==============================================================================

source flow/libraries.tcl
source flow/port_buffers.tcl
source flow/pin_diodes.tcl
read_db $::env(FLOW_DIR)/5_4_hold.odb
set ::clock_tree_built 1
foreach sdc $::env(FLOW_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

filler_placement -prefix FILLER_ $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_port_buffers 0
check_pin_diodes

write_db $::env(FLOW_DIR)/6_final.odb
write_def $::env(FLOW_DIR)/6_final.def
write_verilog $::env(FLOW_DIR)/6_final.v
write_sdc $::env(FLOW_DIR)/6_final.sdc

# ------------------------------------------------------------------ parasitics and report
# Nominal parasitics for the typical corner (power, clock arrivals), then the
# slow and fast corners scaled as sign-off scales them, each extracted in a
# session of its own.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(FLOW_DIR)/6_final.spef
foreach corner {slow fast} scale [list $::env(RC_MAX_CAP_SCALE) $::env(RC_MIN_CAP_SCALE)] {
  set spef $::env(FLOW_DIR)/6_final_$corner.spef
  exec env EXTRACT_ODB=$::env(FLOW_DIR)/6_final.odb EXTRACT_SPEF=$spef EXTRACT_CAP_SCALE=$scale \
    openroad -exit -no_init -threads $::env(NUM_CORES) \
    -log $::env(FLOW_DIR)/logs/6_final_$corner.log flow/extract.tcl
  read_spef -corner $corner $spef
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -corner slow -group_path_count 3 -digits 3
report_checks -path_delay min -corner fast -group_path_count 3 -digits 3
report_clock_skew
report_design_area
