# ==============================================================================
# eco_hold.tcl: a second hold round on the ECO's routed database
# ==============================================================================
# Reads 5_3_eco.odb with its extraction scaled as sign-off scales it. The
# ECO repairs hold against estimates for the nets it creates, and routing
# can then leave an endpoint below the ECO's margin: in the release 1.2
# build its clock-pin buffer at coef_even A_CLK left that macro's inputs at
# +0.026 ns at fast, against a repair margin of 0.04 ns. Where hold at fast
# or slow is below hold_trigger, this round repairs hold again against the
# routed wires with hold_margin, legalizes the new cells among locked ones,
# lets the pin diodes follow their pins, reroutes the touched nets, and
# repeats the ECO's antenna rounds. A
# database with every hold slack at or above hold_trigger passes through
# unchanged. Writes 5_4_hold.odb.

# The ECO's repair margin (ns), below which this round runs, and the margin
# that it repairs to, which allows for the rerouted wires
set hold_trigger 0.04
set hold_margin  0.05
set antenna_rounds 2

source flow/libraries.tcl
source flow/port_buffers.tcl
source flow/pin_diodes.tcl
read_db $::env(FLOW_DIR)/5_3_eco.odb
source flow/rc.tcl
set_dont_use $::env(DONT_USE_CELLS)
set layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $layers -clock $::env(CLOCK_ROUTING_LAYERS)
set_global_routing_layer_adjustment Metal2 $::env(GRT_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(GRT_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) $::env(GRT_ADJUST_UPPER)

# Parasitics by the flow's extraction rules, each corner in a session of its
# own (as eco.tcl does); placement estimates first for nets without wires
proc hold_extract {odb name} {
  foreach corner {slow fast} scale [list $::env(RC_MAX_CAP_SCALE) $::env(RC_MIN_CAP_SCALE)] {
    exec env EXTRACT_ODB=$odb EXTRACT_SPEF=$::env(FLOW_DIR)/${name}_$corner.spef EXTRACT_CAP_SCALE=$scale \
      openroad -exit -no_init -threads $::env(NUM_CORES) \
      -log $::env(FLOW_DIR)/logs/${name}_$corner.log flow/extract.tcl
  }
}
proc hold_parasitics {name} {
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(FLOW_DIR)/${name}_$corner.spef
  }
}
proc hold_report {label} {
  puts "HOLD $label setup [format %.4f [expr {[sta::worst_slack_cmd max] * 1e9}]] hold [format %.4f [expr {[sta::worst_slack_cmd min] * 1e9}]]"
  report_tns -digits 3
  report_checks -path_delay min -corner fast -group_path_count 8 -endpoint_path_count 1 -format end -digits 4
  report_checks -path_delay min -corner fast -digits 4
}

hold_extract $::env(FLOW_DIR)/5_3_eco.odb 5_4_hold_before
hold_parasitics 5_4_hold_before
set ::clock_tree_built 1
foreach sdc $::env(FLOW_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
set_max_transition 10.0 [current_design]
set_max_capacitance 10.0 [current_design]
hold_parasitics 5_4_hold_before
hold_report before

set block [ord::get_db_block]
set worst_hold [expr {[sta::worst_slack_cmd min] * 1e9}]
if {$worst_hold < $hold_trigger} {
  remove_fillers
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  global_route -start_incremental
  # Removing the fillers leaves the estimator with stale nets (EST-0104 at
  # the repair), so the parasitics are read again first.
  hold_parasitics 5_4_hold_before
  repair_timing -hold -hold_margin $hold_margin -setup_margin 0.0
  set diodes [pin_diodes_update]

  # Unchanged cells are locked, so only new and resized ones move.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  pin_diodes_fix [dict get $diodes new]

  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      dict set touched [$net getName] $net
    }
  }
  foreach name [dict get $diodes touched] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      dict set touched $name $net
    }
  }
  puts "HOLD changed cells [expr {[llength [$block getInsts]] - [dict size $before]}] new, touched nets [dict size $touched]"
  if {[dict size $touched] == 0} {
    error "HOLD: hold at $worst_hold ns is below $hold_trigger, and the repair changed nothing"
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  filler_placement -prefix DECAP_ [concat $::env(DECAP_CELLS) sg13g2_fill_2 sg13g2_fill_1]
  global_connect
  global_route -end_incremental
  detailed_route -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS) -verbose 1 \
    -output_drc $::env(FLOW_DIR)/logs/5_4_hold_drc.rpt

  set rounds 0
  while {[check_antennas] && $rounds < $antenna_rounds} {
    remove_fillers
    repair_antennas_all_nets $::env(DIODE_CELL) -ratio_margin 10
    filler_placement -prefix DECAP_ [concat $::env(DECAP_CELLS) sg13g2_fill_2 sg13g2_fill_1]
    global_connect
    detailed_route -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS) -verbose 1 \
      -output_drc $::env(FLOW_DIR)/logs/5_4_hold_drc.rpt
    incr rounds
  }
  check_placement -verbose
  check_pin_diodes

  # Written before extraction, which drops the router's patches
  write_db $::env(FLOW_DIR)/5_4_hold.odb
  hold_extract $::env(FLOW_DIR)/5_4_hold.odb 5_4_hold_after
  hold_parasitics 5_4_hold_after
  hold_report after
} else {
  file copy -force $::env(FLOW_DIR)/5_3_eco.odb $::env(FLOW_DIR)/5_4_hold.odb
}
