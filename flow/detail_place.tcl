# ==============================================================================
# detail_place.tcl: port buffers, electrical repair and legal placement
# ==============================================================================

source flow/libraries.tcl
read_db $::env(FLOW_DIR)/3_2_scan_stitch.odb
foreach sdc $::env(FLOW_SDC) {
  read_sdc $sdc
}
source flow/rc.tcl
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# ------------------------------------------------------------------ repair
buffer_ports -inputs -outputs

# Hold every port buffer (do-not-touch) so that no later timing repair
# removes it: a port left on a long internal net is modelled less closely
# by the block's Liberty view. A port net that has one load, a buffer, is
# buffered; the clock ports are not, an unread input has no load, and a
# constant output is driven by its tie cell.
set held 0
set unheld {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
  set iterms [$net getITerms]
  if {[llength $iterms] == 0 || [$bterm getName] in {clk aclk}} { continue }
  set inst [[lindex $iterms 0] getInst]
  if {[string match sg13g2_tie* [[$inst getMaster] getName]]} { continue }
  if {[llength $iterms] == 1 && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
    incr held
  } else {
    lappend unheld [$bterm getName]
  }
}
puts "PORTBUFFERS held $held unbuffered [llength $unheld]"
if {[llength $unheld] > 0} {
  error "ports without a port buffer: $unheld"
}
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
global_connect

# ------------------------------------------------------------------ legalize
detailed_placement
optimize_mirroring
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
detailed_placement
check_placement -verbose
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
