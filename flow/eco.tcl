# ==============================================================================
# eco.tcl: timing and electrical repair on the routed database
# ==============================================================================
# Reads 5_2_route.odb with its extraction scaled as sign-off scales it:
# maximum RC at the slow corner, minimum RC at the fast one. Every net first
# gets a placement estimate, and the extracted parasitics then replace it, so
# that a net which the repair creates or changes is timed by its estimate
# rather than by no wire at all. A database with nothing to mend passes
# through unchanged; otherwise fillers go, the repairs run, changed cells are
# legalized among locked ones, touched nets are rerouted, and at most
# ECO_ANTENNA_ROUNDS rounds of diodes follow. Writes 5_3_eco.odb.

# Repair margins against the scaled extraction (ns)
set eco_setup_margin 0.05
set eco_hold_margin  0.04
# Clock-pin slew bound at the slow corner (ns): sign-off allows 0.15 ns at
# the typical corner, where edges are about a third faster.
set eco_clock_slew   0.18
set eco_clock_buffer sg13g2_buf_8
set eco_antenna_rounds 2

source flow/libraries.tcl
source flow/port_buffers.tcl
read_db $::env(FLOW_DIR)/5_2_route.odb
set ::clock_tree_built 1
foreach sdc $::env(FLOW_SDC) {
  read_sdc $sdc
}
source flow/rc.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
# The flow constraints' tighter slew and load limits served the stages that
# could still move cells; here the Liberty limits that sign-off judges bind.
set_max_transition 10.0 [current_design]
set_max_capacitance 10.0 [current_design]
set layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $layers -clock $layers
set_global_routing_layer_adjustment Metal2 $::env(GRT_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(GRT_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) $::env(GRT_ADJUST_UPPER)

proc eco_report {label} {
  puts "ECO $label setup [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]] hold [format %.3f [expr {[sta::worst_slack_cmd min] * 1e9}]]"
  report_tns -digits 3
  report_checks -path_delay max -corner slow -group_path_count 3 -digits 3
  report_checks -path_delay min -corner fast -group_path_count 3 -digits 3
}

proc eco_electrical {} {
  return [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# Parasitics by the flow's extraction rules, scaled for each corner, each
# from a session of its own
proc eco_extract {odb name} {
  foreach corner {slow fast} scale [list $::env(RC_MAX_CAP_SCALE) $::env(RC_MIN_CAP_SCALE)] {
    set spef $::env(FLOW_DIR)/${name}_$corner.spef
    exec env EXTRACT_ODB=$odb EXTRACT_SPEF=$spef EXTRACT_CAP_SCALE=$scale \
      openroad -exit -no_init -threads $::env(NUM_CORES) \
      -log $::env(FLOW_DIR)/logs/${name}_$corner.log flow/extract.tcl
  }
  eco_parasitics $name
}

# Placement estimates first, then the extracted nets over them. Edits by odb
# leave the estimator with stale nets (EST-0104 at the next repair), so this
# runs again after them.
proc eco_parasitics {name} {
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(FLOW_DIR)/${name}_$corner.spef
  }
}
eco_extract $::env(FLOW_DIR)/5_2_route.odb 5_3_eco_before
eco_report before
lassign [eco_electrical] slew_bad cap_bad
puts "ECO before slew violations $slew_bad capacitance violations $cap_bad"

set setup_bad [expr {[sta::worst_slack_cmd max] < 0}]
set hold_bad  [expr {[sta::worst_slack_cmd min] < 0}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock pins whose edge is slower than eco_clock_slew at the slow corner. A
# clock gate (sg13g2_slgcp_1, the kit's only size) that drives a memory's
# clock pin across the macro's width gives the slowest edges.
set slow_clock_pins {}
foreach pin [sta::all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew > $eco_clock_slew} {
    puts [format "ECO slow clock edge %.3f ns at %s" $slew [get_full_name $pin]]
    lappend slow_clock_pins $pin
  }
}

# Antenna violations of the detailed wires, which global routing's estimate
# did not see
set antenna_bad [check_antennas]


if {$setup_bad || $hold_bad || $slew_bad || $cap_bad || [llength $slow_clock_pins] || $antenna_bad} {
  # ---------------------------------------------------------------- snapshot
  remove_fillers
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  # ---------------------------------------------------------------- repair
  global_route -start_incremental
  # A strong buffer just outside the macro's edge, beside each slow pin,
  # joined by odb (insert_buffer crashes on this database)
  set master [[ord::get_db] findMaster $eco_clock_buffer]
  set count 0
  foreach pin $slow_clock_pins {
    set name [get_full_name $pin]
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    set net [$iterm getNet]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {[[$inst getBBox] yMin] - 8 * $dbu}]
    if {[$box yMin] > [[$inst getBBox] yMin] + 5 * $dbu} {
      set y [expr {[[$inst getBBox] yMax] + 8 * $dbu}]
    }
    set buffer [odb::dbInst_create $block $master eco_clock_buffer_$count]
    set leaf [odb::dbNet_create $block eco_clock_net_$count]
    $leaf setSigType CLOCK
    $iterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $leaf
    $iterm connect $leaf
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "ECO clock buffer [$buffer getName] for $name at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]"
    incr count
  }
  global_connect
  eco_parasitics 5_3_eco_before

  # Slew and capacitance limits first, against Liberty's values with the
  # flow's margin, since the new wires are routed only after the repair
  if {$slew_bad || $cap_bad} {
    repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  }
  if {$hold_bad} {
    repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0.0
  }
  if {$setup_bad} {
    repair_timing -setup -setup_margin $eco_setup_margin
  }

  # ---------------------------------------------------------------- legalize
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

  # ---------------------------------------------------------------- touched nets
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
  puts "ECO changed cells [expr {[llength [$block getInsts]] - [dict size $before]}] new, touched nets [dict size $touched]"
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  # Decaps go back before the router, which then keeps clear of them.
  filler_placement -prefix DECAP_ [concat $::env(DECAP_CELLS) sg13g2_fill_2 sg13g2_fill_1]
  global_connect
  global_route -end_incremental
  detailed_route -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS) -verbose 1 \
    -output_drc $::env(FLOW_DIR)/logs/5_3_eco_drc.rpt

  # Diodes where the routed wires break the antenna rule, each round followed
  # by the router again
  set rounds 0
  while {[check_antennas] && $rounds < $eco_antenna_rounds} {
    remove_fillers
    repair_antennas_all_nets $::env(DIODE_CELL) -ratio_margin 10
    filler_placement -prefix DECAP_ [concat $::env(DECAP_CELLS) sg13g2_fill_2 sg13g2_fill_1]
    global_connect
    detailed_route -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS) -verbose 1 \
      -output_drc $::env(FLOW_DIR)/logs/5_3_eco_drc.rpt
    incr rounds
  }
  check_placement -verbose

  # The database is written before extraction, which drops the router's
  # patches.
  write_db $::env(FLOW_DIR)/5_3_eco.odb
  eco_extract $::env(FLOW_DIR)/5_3_eco.odb 5_3_eco_after
  eco_report after
  lassign [eco_electrical] slew_bad cap_bad
  puts "ECO after slew violations $slew_bad capacitance violations $cap_bad"
} else {
  file copy -force $::env(FLOW_DIR)/5_2_route.odb $::env(FLOW_DIR)/5_3_eco.odb
}
