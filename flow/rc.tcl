# ==============================================================================
# rc.tcl: wire parasitics for estimates, by corner
# ==============================================================================
# Sign-off times setup at the slow corner with maximum RC and hold at the fast
# corner with minimum RC, the flow's extraction rules with capacitance scaled
# by RC_MAX_CAP_SCALE and RC_MIN_CAP_SCALE. The estimates take the platform's
# layer and wire values, read at run time, with the same scales for each
# corner, so that every repair from placement on sees what sign-off sees.

proc rc_scaled_commands {path scale corner} {
  set commands {}
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    set line [string trim $line]
    if {![regexp {^(set_layer_rc|set_wire_rc)\s} $line]} {
      continue
    }
    set words [regexp -all -inline {\S+} $line]
    set command [list [lindex $words 0]]
    for {set i 1} {$i < [llength $words]} {incr i} {
      set word [lindex $words $i]
      lappend command $word
      if {$word eq "-capacitance"} {
        incr i
        lappend command [expr {[lindex $words $i] * $scale}]
      }
    }
    lappend command -corner $corner
    lappend commands $command
  }
  close $file
  if {[llength $commands] == 0} {
    error "rc.tcl: no set_layer_rc or set_wire_rc line in $path"
  }
  return $commands
}

# The clock tree's inner nets are routed on CLOCK_ROUTING_LAYERS (global
# routing gives leaf nets the signal layers), so clock wires are estimated
# with the mean resistance and capacitance of those layers, scaled as above.
# The tree builder then balances its branches against the wires that routing
# will give them.
proc rc_clock_layers {path layers} {
  set file [open $path]
  set values {}
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> layer r c]} {
      dict set values $layer [list $r $c]
    }
  }
  close $file
  set r 0.0
  set c 0.0
  foreach layer $layers {
    if {![dict exists $values $layer]} {
      error "rc.tcl: no set_layer_rc for clock layer $layer in $path"
    }
    lassign [dict get $values $layer] layer_r layer_c
    set r [expr {$r + $layer_r / [llength $layers]}]
    set c [expr {$c + $layer_c / [llength $layers]}]
  }
  return [list $r $c]
}

proc rc_layer_range {range} {
  if {![regexp {^(\S+)-(\S+)$} $range -> low high]} {
    error "rc.tcl: layer range $range is not LOW-HIGH"
  }
  set tech [[ord::get_db] getTech]
  set first [[$tech findLayer $low] getRoutingLevel]
  set last  [[$tech findLayer $high] getRoutingLevel]
  set layers {}
  foreach layer [$tech getLayers] {
    set level [$layer getRoutingLevel]
    if {$level >= $first && $level <= $last} {
      lappend layers [$layer getName]
    }
  }
  return $layers
}

foreach {corner scale} [list slow $::env(RC_MAX_CAP_SCALE) fast $::env(RC_MIN_CAP_SCALE)] {
  foreach command [rc_scaled_commands $::env(PLATFORM_DIR)/setRC.tcl $scale $corner] {
    {*}$command
  }
  lassign [rc_clock_layers $::env(PLATFORM_DIR)/setRC.tcl [rc_layer_range $::env(CLOCK_ROUTING_LAYERS)]] r c
  set_wire_rc -clock -resistance $r -capacitance [expr {$c * $scale}] -corner $corner
}
