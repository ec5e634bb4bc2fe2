# ==============================================================================
# eco.tcl: timing and electrical repair on the routed database
# ==============================================================================
# Reads 5_2_route.odb with its extraction scaled as sign-off scales it:
# maximum RC at the slow corner, minimum RC at the fast one. Every net first
# gets a placement estimate, and the extracted parasitics then replace it, so
# that a net which the repair creates or changes is timed by its estimate
# rather than by no wire at all; the constraints are read once the wires
# are. A database with nothing to mend passes through unchanged; otherwise
# fillers go, buffers go in at slow clock pins and heavily loaded SRAM
# outputs, the repairs run (setup also where the buffers leave it below the
# repair margin), changed cells are legalized among locked ones,
# the pin diodes follow their pins, touched nets are rerouted, and at most
# eco_antenna_rounds rounds of diodes follow. Writes 5_3_eco.odb.

# Repair margins against the scaled extraction (ns)
set eco_setup_margin 0.05
set eco_hold_margin  0.04
# Clock-pin slew bound at the slow corner (ns): sign-off allows 0.15 ns at
# the typical corner, where edges are about a third faster.
set eco_clock_slew   0.18
set eco_clock_buffer sg13g2_buf_8
# SRAM outputs: the macros' Liberty load limit (pF), and the share of it
# above which the ECO buffers the pin
set eco_sram_output_limit 0.064
set eco_sram_output_share 0.9
set eco_sram_output_buffer sg13g2_buf_4
set eco_antenna_rounds 2

source flow/libraries.tcl
source flow/port_buffers.tcl
source flow/pin_diodes.tcl
read_db $::env(FLOW_DIR)/5_2_route.odb
source flow/rc.tcl
set_dont_use $::env(DONT_USE_CELLS)
set layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $layers -clock $::env(CLOCK_ROUTING_LAYERS)
set_global_routing_layer_adjustment Metal2 $::env(GRT_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(GRT_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) $::env(GRT_ADJUST_UPPER)

proc eco_report {label} {
  puts "ECO $label setup [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]] hold [format %.3f [expr {[sta::worst_slack_cmd min] * 1e9}]]"
  report_tns -digits 3
  report_checks -path_delay max -corner slow -group_path_count 3 -digits 3
  report_checks -path_delay min -corner fast -group_path_count 3 -digits 3
}

# Slew and load misses, read from the worst pin of each check: the counting
# commands (sta::max_capacitance_violation_count) and report_check_types
# -violators both miss an SRAM output over its Liberty limit, which the
# plain report lists as the worst pin. Returns 1 for a check that is missed.
proc eco_electrical {} {
  with_output_to_variable report {
    report_check_types -max_slew -max_capacitance -digits 4
  }
  set missed {slew 0 capacitance 0}
  set section ""
  foreach line [split $report "\n"] {
    if {[regexp {^max (slew|capacitance)} $line -> kind]} {
      set section $kind
    } elseif {[string match "*(VIOLATED)*" $line]} {
      if {$section eq ""} {
        error "ECO electrical report line outside a section: $line"
      }
      dict set missed $section 1
      puts "ECO electrical miss: $line"
    }
  }
  return [list [dict get $missed slew] [dict get $missed capacitance]]
}

# A buffer 8 um outside a macro's edge, beside the pin ITERM, on a new net
# NET_NAME of SIG_TYPE between the two: an input pin is then driven by the
# buffer, and an output pin drives only the buffer, which takes over its
# loads.
proc eco_buffer_macro_pin {iterm master buffer_name net_name sig_type} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [$iterm getInst]
  set net [$iterm getNet]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {[[$inst getBBox] yMin] - 8 * $dbu}]
  if {[$box yMin] > [[$inst getBBox] yMin] + 5 * $dbu} {
    set y [expr {[[$inst getBBox] yMax] + 8 * $dbu}]
  }
  set buffer [odb::dbInst_create $block $master $buffer_name]
  set stub [odb::dbNet_create $block $net_name]
  $stub setSigType $sig_type
  $iterm disconnect
  $iterm connect $stub
  if {[$iterm isOutputSignal]} {
    [$buffer findITerm A] connect $stub
    [$buffer findITerm X] connect $net
  } else {
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $stub
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "ECO buffer $buffer_name for [$inst getName]/[[$iterm getMTerm] getName] at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]"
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
# The parasitics come before the constraints: the port budgets count from
# the register nearest the mean clock arrival when the constraints are read,
# and without wires another register was taken (port-path hold 10 to 17 ps
# off sign-off's in release 1.0). The parasitics are read again after the
# constraints, which set the port loads.
eco_extract $::env(FLOW_DIR)/5_2_route.odb 5_3_eco_before
set ::clock_tree_built 1
foreach sdc $::env(FLOW_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
# The flow constraints' tighter slew and load limits served the stages that
# could still move cells; here the Liberty limits that sign-off judges bind.
set_max_transition 10.0 [current_design]
set_max_capacitance 10.0 [current_design]
eco_parasitics 5_3_eco_before
eco_report before
lassign [eco_electrical] slew_bad cap_bad
puts "ECO before slew missed $slew_bad capacitance missed $cap_bad"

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

# SRAM outputs near their load limit. repair_design leaves them, since it
# can't size the macro and buffers by the net's estimate, which misses a
# routed detour (coef_odd A_DOUT[10], 62 fF of wire to one flop).
set loaded_sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    set net_name [get_full_name [get_nets -of_objects $pin]]
    sta::redirect_string_begin
    report_net -corner slow -digits 5 $net_name
    set report [sta::redirect_string_end]
    if {![regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?} $report -> low high]} {
      error "ECO: no total capacitance for $net_name"
    }
    set load [expr {$high eq "" ? $low : $high}]
    if {$load > $eco_sram_output_limit * $eco_sram_output_share} {
      puts [format "ECO SRAM output %.4f pF at %s/%s" $load [$inst getName] [[$iterm getMTerm] getName]]
      lappend loaded_sram_pins $iterm
    }
  }
}

# Antenna violations of the detailed wires, which global routing's estimate
# did not see
set antenna_bad [check_antennas]


if {$setup_bad || $hold_bad || $slew_bad || $cap_bad || [llength $slow_clock_pins] || [llength $loaded_sram_pins] || $antenna_bad} {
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
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    eco_buffer_macro_pin $iterm $master eco_clock_buffer_$count eco_clock_net_$count CLOCK
    incr count
  }

  # A buffer just outside the macro's edge, beside each loaded output,
  # drives the output's loads
  set master [[ord::get_db] findMaster $eco_sram_output_buffer]
  set count 0
  foreach iterm $loaded_sram_pins {
    eco_buffer_macro_pin $iterm $master eco_sram_buffer_$count eco_sram_net_$count SIGNAL
    incr count
  }
  global_connect
  eco_parasitics 5_3_eco_before

  # A buffer at a slow clock pin delays that pin's clock, and with it the
  # SRAM's read path, so setup is read again after the buffers: the setup
  # repair also runs where they leave it below the repair margin.
  set setup_after_buffers [expr {[sta::worst_slack_cmd max] * 1e9}]
  puts [format "ECO after the buffers setup %.3f" $setup_after_buffers]
  if {$setup_after_buffers < $eco_setup_margin} {
    set setup_bad 1
  }

  # Slew and capacitance limits first, against Liberty's values with the
  # flow's margin, since the new wires are routed only after the repair. It
  # runs even with no miss, for nets that lie within the margin.
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  if {$hold_bad} {
    repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0.0
  }
  # No buffer removal: in the incremental route, merging the nets around a
  # removed buffer stops the global router (GRT-0703).
  if {$setup_bad} {
    repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal
  }
  # The diodes follow their pins onto the nets that the buffers made, and a
  # new gate on an SRAM output gets one (flow/pin_diodes.tcl).
  set diodes [pin_diodes_update]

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
  pin_diodes_fix [dict get $diodes new]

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
  foreach name [dict get $diodes touched] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      dict set touched $name $net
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
  check_pin_diodes

  # The database is written before extraction, which drops the router's
  # patches.
  write_db $::env(FLOW_DIR)/5_3_eco.odb
  eco_extract $::env(FLOW_DIR)/5_3_eco.odb 5_3_eco_after
  eco_report after
  lassign [eco_electrical] slew_bad cap_bad
  puts "ECO after slew missed $slew_bad capacitance missed $cap_bad"
} else {
  file copy -force $::env(FLOW_DIR)/5_2_route.odb $::env(FLOW_DIR)/5_3_eco.odb
}
