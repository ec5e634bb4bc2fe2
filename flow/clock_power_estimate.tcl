# ==============================================================================
# clock_power_estimate.tcl: clock-tree power before routing, typical corner
# ==============================================================================
# For judging a tree at the tree stage, before any workload runs on it: reads
# POWER_ODB at the typical corner with placement estimates (or POWER_SPEF),
# and takes OpenSTA's default activity, in which every clock net switches at
# its clock's rate and every clock gate counts as open. The figure is an upper
# bound of the sustained window's tree power and serves only to compare trees
# of one placement; the workload figure comes from tests/idle_power.sh.
#   ESTIMATE tree_mw T gates_mw G
#   SLEW worst clock-pin slew at typical, ps, and its pin

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_db $::env(POWER_ODB)
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
  read_liberty $sram/${macro}_typ_1p20V_25C.lib
}
read_sdc constraints/ofdm_evm_common.sdc
read_sdc constraints/ofdm_evm_func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
if {[info exists ::env(POWER_SPEF)]} {
  read_spef $::env(POWER_SPEF)
} else {
  estimate_parasitics -placement
}

set groups [sta::design_power [sta::cmd_scene]]
if {[llength $groups] != 24} {
  error "clock_power_estimate: unexpected group list $groups"
}
set clock [expr {1000.0 * [lindex $groups 15]}]
set gates 0.0
foreach gate [get_cells -filter "ref_name =~ sg13g2_*lgcp*"] {
  set gates [expr {$gates + 1000.0 * [lindex [sta::instance_power $gate [sta::cmd_scene]] 3]}]
}
puts [format "ESTIMATE tree_mw %.3f gates_mw %.3f" [expr {$clock - $gates}] $gates]

set worst 0.0
set worst_pin ""
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
if {$worst_pin eq ""} {
  error "clock_power_estimate: no clock pin with a slew"
}
puts [format "SLEW %.1f %s" [expr {$worst * 1000.0}] $worst_pin]
