# ==============================================================================
# timing_report.tcl: the flow's timing of one mode at one corner
# ==============================================================================
# Reads TIMING_ODB with only TIMING_CORNER's Liberty views, the signed-off
# constraints of TIMING_MODE (common and mode files) and the parasitics of
# TIMING_SPEF, with clocks propagated, and prints one line:
#   FLOWTIMING mode corner setup WNS TNS hold WNS TNS
# It stops with an error if the corner, the mode or the parasitics are
# missing, so that no figure comes out of a partial reading.

set mode   $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set lists [dict create slow SLOW_LIB_FILES fast FAST_LIB_FILES typ TYP_LIB_FILES]
if {![dict exists $lists $corner]} {
  error "timing_report.tcl: no corner $corner"
}
define_corners $corner
foreach lib $::env([dict get $lists $corner]) {
  read_liberty -corner $corner $lib
}
read_db $::env(TIMING_ODB)
set ::clock_tree_built 1
# The parasitics come before the constraints: the port budgets count from
# the register nearest the mean clock arrival when the constraints are read,
# and without wires another register was taken (hold 10 to 17 ps off
# sign-off's at the port paths).
read_spef $::env(TIMING_SPEF)
foreach sdc [list constraints/ofdm_evm_common.sdc constraints/ofdm_evm_$mode.sdc] {
  if {![file exists $sdc]} {
    error "timing_report.tcl: no constraints $sdc"
  }
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

report_parasitic_annotation
report_checks -path_delay max -group_path_count 2 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 2 -digits 3
puts [format "FLOWTIMING %s %s setup %.3f %.3f hold %.3f %.3f" $mode $corner \
  [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::total_negative_slack_cmd max] * 1e9}] \
  [expr {[sta::worst_slack_cmd min] * 1e9}] [expr {[sta::total_negative_slack_cmd min] * 1e9}]]
