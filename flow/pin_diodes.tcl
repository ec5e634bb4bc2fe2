# ==============================================================================
# pin_diodes.tcl: an antenna diode beside each SRAM input and each gate that
# an SRAM output drives
# ==============================================================================
# check_antennas knows an SRAM's pins only by their LEF values, and judges
# neither the macro's own wire nor how a macro output's driver is joined to
# its pin. In the GDS, the wire inside the macro brings an input up to 41%
# of the cumulative limit by itself (A_ADDR[7] of the 2P macro: a maximum
# CAR of 82.4 against 200), and repair by margin leaves some nets above it.
# So each macro input, and each cell input that a macro output drives, gets
# one DIODE_CELL of its own, on its net and placed beside it, joined by the
# shortest wire the router finds. A diode carries a string property that
# names its pin (instance and pin, tab between), so that a later stage can
# follow the pin: when a repair moves the pin to a new net, the diode moves
# with it; a diode whose pin is gone is removed, and a new pin gets one.
# Diodes stand FIRM, as the macros do, so no later legalization moves them
# off their pins.

set ::pin_diode_prefix   PIN_DIODE_
set ::pin_diode_property pin_diode_target
# Distance (um) from a macro's edge at which a macro input's diode is put
# before legalization, inside the first rows beyond the macro's row cut
set ::pin_diode_macro_gap 11

proc pin_diode_key {iterm} {
  return "[[$iterm getInst] getName]\t[[$iterm getMTerm] getName]"
}

proc pin_diode_is_diode {inst} {
  return [expr {[[$inst getMaster] getName] eq $::env(DIODE_CELL)}]
}

# Every pin that wants a diode, as a dict from its key to its ITerm
proc pin_diode_targets {} {
  set targets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {[$iterm isInputSignal]} {
        dict set targets [pin_diode_key $iterm] $iterm
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          set load_inst [$load getInst]
          if {[[$load_inst getMaster] isBlock]} continue
          if {[[$load_inst getMaster] getType] eq "CORE_ANTENNACELL"} continue
          if {![$load isInputSignal]} continue
          dict set targets [pin_diode_key $load] $load
        }
      }
    }
  }
  return $targets
}

# The place where a pin's diode is put before legalization (dbu)
proc pin_diode_spot {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set inst [$iterm getInst]
  set master [[ord::get_db] findMaster $::env(DIODE_CELL)]
  set pin [$iterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax] - [$master getWidth]) / 2}]
  if {[[$inst getMaster] isBlock]} {
    # The pins lie on the macro's lower or upper edge.
    set box [$inst getBBox]
    set gap [expr {round($::pin_diode_macro_gap * $dbu)}]
    if {[$pin yMin] - [$box yMin] < [$box yMax] - [$pin yMax]} {
      set y [expr {[$box yMin] - $gap - [$master getHeight]}]
    } else {
      set y [expr {[$box yMax] + $gap}]
    }
  } else {
    set y [expr {([$pin yMin] + [$pin yMax] - [$master getHeight]) / 2}]
  }
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  return [list $x $y]
}

# Brings the diodes in line with the pins. Returns a dict: new, the new
# diodes (PLACED at their spots, to be legalized); touched, the nets whose
# pins changed, by name; and counts of what was done.
proc pin_diodes_update {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(DIODE_CELL)]
  if {$master eq "NULL"} {
    error "PINDIODES: no master $::env(DIODE_CELL)"
  }
  set targets [pin_diode_targets]
  set touched {}
  set have {}
  set removed 0
  set moved 0
  set serial 0
  foreach inst [$block getInsts] {
    if {![pin_diode_is_diode $inst]} continue
    set property [odb::dbStringProperty_find $inst $::pin_diode_property]
    if {$property eq "NULL"} continue
    if {[scan [string range [$inst getName] [string length $::pin_diode_prefix] end] %d number] == 1} {
      set serial [expr {max($serial, $number + 1)}]
    }
    set key [$property getValue]
    set anode [$inst findITerm A]
    set net [$anode getNet]
    if {![dict exists $targets $key] || [dict exists $have $key]} {
      if {$net ne "NULL"} {
        dict set touched [$net getName] 1
      }
      odb::dbInst_destroy $inst
      incr removed
      continue
    }
    dict set have $key $inst
    set target_net [[dict get $targets $key] getNet]
    if {$net ne $target_net} {
      if {$net ne "NULL"} {
        dict set touched [$net getName] 1
        $anode disconnect
      }
      $anode connect $target_net
      dict set touched [$target_net getName] 1
      incr moved
    }
  }
  set new {}
  dict for {key iterm} $targets {
    if {[dict exists $have $key]} continue
    while {[$block findInst $::pin_diode_prefix$serial] ne "NULL"} {
      incr serial
    }
    set inst [odb::dbInst_create $block $master $::pin_diode_prefix$serial]
    incr serial
    odb::dbStringProperty_create $inst $::pin_diode_property $key
    set net [$iterm getNet]
    [$inst findITerm A] connect $net
    dict set touched [$net getName] 1
    $inst setLocation {*}[pin_diode_spot $iterm]
    $inst setPlacementStatus PLACED
    lappend new $inst
  }
  puts "PINDIODES pins [dict size $targets] kept [expr {[dict size $have] - $moved}] moved $moved removed $removed new [llength $new]"
  return [dict create new $new touched [dict keys $touched] pins [dict size $targets]]
}

# Legalizes the new diodes with every other cell locked where it stands,
# the macros' placement blockages lifted meanwhile, so that a diode may
# stand in a macro's halo, beside its pin, and then fixes them there. A
# halo that holds diodes comes back without the band of rows they stand in:
# the rest of it, above and below the band, keeps other cells out as
# before.
proc pin_diodes_legalize {new} {
  if {[llength $new] == 0} return
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [lsearch -exact $new $inst] >= 0} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  set halos {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend halos [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$blockage isSoft]]
    odb::dbBlockage_destroy $blockage
  }
  detailed_placement
  foreach halo $halos {
    lassign $halo x1 y1 x2 y2 soft
    set low ""
    set high ""
    foreach inst $new {
      set box [$inst getBBox]
      if {[$box xMax] <= $x1 || [$box xMin] >= $x2 || [$box yMax] <= $y1 || [$box yMin] >= $y2} continue
      set low [expr {$low eq "" ? [$box yMin] : min($low, [$box yMin])}]
      set high [expr {$high eq "" ? [$box yMax] : max($high, [$box yMax])}]
    }
    set pieces [list [list $y1 $y2]]
    if {$low ne ""} {
      set pieces [list [list $y1 $low] [list $high $y2]]
      puts [format "PINDIODES halo %.2f %.2f %.2f %.2f keeps out of the diodes' rows %.2f to %.2f" \
        [expr {$x1 / $dbu}] [expr {$y1 / $dbu}] [expr {$x2 / $dbu}] [expr {$y2 / $dbu}] \
        [expr {$low / $dbu}] [expr {$high / $dbu}]]
    }
    foreach piece $pieces {
      lassign $piece bottom top
      if {$top <= $bottom} continue
      set blockage [odb::dbBlockage_create $block $x1 $bottom $x2 $top]
      if {$soft} {
        $blockage setSoft
      }
    }
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  pin_diodes_fix $new
}

# Fixes legalized diodes where they stand
proc pin_diodes_fix {new} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set far 0.0
  foreach inst $new {
    $inst setPlacementStatus FIRM
    set far [expr {max($far, [pin_diode_distance $inst] / double($dbu))}]
  }
  puts [format "PINDIODES fixed %d, farthest %.1f um from its pin" [llength $new] $far]
}

# Distance (dbu, x plus y) from a diode's centre to its pin's centre
proc pin_diode_distance {inst} {
  set block [ord::get_db_block]
  set key [[odb::dbStringProperty_find $inst $::pin_diode_property] getValue]
  lassign [split $key "\t"] inst_name pin_name
  set pin [[[$block findInst $inst_name] findITerm $pin_name] getBBox]
  set box [$inst getBBox]
  return [expr {(abs(([$box xMin] + [$box xMax]) - ([$pin xMin] + [$pin xMax])) \
    + abs(([$box yMin] + [$box yMax]) - ([$pin yMin] + [$pin yMax]))) / 2}]
}

# Every pin has its diode, on its net: an error otherwise. Prints the
# spread of the diodes' distances from their pins.
proc check_pin_diodes {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set targets [pin_diode_targets]
  set have {}
  set distances {}
  foreach inst [$block getInsts] {
    if {![pin_diode_is_diode $inst]} continue
    set property [odb::dbStringProperty_find $inst $::pin_diode_property]
    if {$property eq "NULL"} continue
    set key [$property getValue]
    if {![dict exists $targets $key]} {
      error "PINDIODES [$inst getName] names a pin that wants no diode: $key"
    }
    if {[[$inst findITerm A] getNet] ne [[dict get $targets $key] getNet]} {
      error "PINDIODES [$inst getName] is off the net of its pin $key"
    }
    dict set have $key 1
    lappend distances [expr {[pin_diode_distance $inst] / double($dbu)}]
  }
  set missing [expr {[dict size $targets] - [dict size $have]}]
  set distances [lsort -real $distances]
  set count [llength $distances]
  if {$count > 0} {
    puts [format "PINDIODES pins %d with a diode %d, distance to the pin (um) median %.1f, 95%% %.1f, largest %.1f" \
      [dict size $targets] $count [lindex $distances [expr {$count / 2}]] \
      [lindex $distances [expr {int($count * 0.95)}]] [lindex $distances end]]
  }
  if {$missing != 0} {
    error "PINDIODES $missing pins have no diode"
  }
}
