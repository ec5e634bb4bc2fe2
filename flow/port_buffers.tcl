# ==============================================================================
# port_buffers.tcl: the port buffers of every signal port, held and checked
# ==============================================================================
# A signal port is buffered when its net has one load, a buffer, besides any
# antenna diodes. The clock ports are not buffered, an unread input has no
# load, and a constant output is driven by its tie cell. A port buffer
# stands within port_buffer_reach of its pin: one that timing-driven global
# placement put on a long port wire (u_ingress/wire6987 on s_axis_tlast,
# 911 um from the pin in release 1.0) keeps that wire on the port net, where
# the block's Liberty view models it less closely. Placement stops on a port
# that is unbuffered or whose buffer stands too far; the final stage reports
# it, and the Liberty check of the views judges what it costs.

# Largest distance (um, x plus y) from a port's pin to its buffer's centre
set ::port_buffer_reach 100

proc port_buffer_distance {bterm inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set pin [$bterm getBBox]
  set box [$inst getBBox]
  return [expr {(abs(([$box xMin] + [$box xMax]) - ([$pin xMin] + [$pin xMax])) \
    + abs(([$box yMin] + [$box yMax]) - ([$pin yMin] + [$pin yMax]))) / 2.0 / $dbu}]
}

# The buffer of a buffered port net, and the port
proc port_buffer_of {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] ne "CORE_ANTENNACELL"} {
      return [list $inst [lindex [$net getBTerms] 0]]
    }
  }
  error "port net [$net getName] has no buffer"
}

proc port_buffer_nets {{stop 1}} {
  set nets {}
  set unbuffered {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
    set iterms {}
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
        lappend iterms $iterm
      }
    }
    if {[llength $iterms] == 0 || [$bterm getName] in {clk aclk}} { continue }
    set master [[[lindex $iterms 0] getInst] getMaster]
    if {[string match sg13g2_tie* [$master getName]]} { continue }
    if {[llength $iterms] == 1 && [string match sg13g2_buf_* [$master getName]]} {
      lappend nets $net
    } else {
      lappend unbuffered [$bterm getName]
    }
  }
  if {[llength $unbuffered] > 0} {
    puts "PORTBUFFERS ports without a port buffer: $unbuffered"
    if {$stop} {
      error "[llength $unbuffered] ports without a port buffer"
    }
  }
  return $nets
}

# Holding the buffer itself would stop repair_design from buffering the
# internal net that it loads (RSZ-3006), so the port net is held.
proc hold_port_buffers {} {
  set nets [port_buffer_nets]
  foreach net $nets {
    $net setDoNotTouch 1
  }
  puts "PORTBUFFERS held [llength $nets]"
}

# Moves each port buffer that stands beyond port_buffer_reach onto its pin,
# inside the core; legal placement then finds it a site nearby. The long
# wire it drove is then an internal net, which repair_design buffers.
proc place_port_buffers_at_pins {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set moved 0
  foreach net [port_buffer_nets] {
    lassign [port_buffer_of $net] inst bterm
    set distance [port_buffer_distance $bterm $inst]
    if {$distance <= $::port_buffer_reach} continue
    set pin [$bterm getBBox]
    set master [$inst getMaster]
    set x [expr {([$pin xMin] + [$pin xMax] - [$master getWidth]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax] - [$master getHeight]) / 2}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    puts [format "PORTBUFFERS moved %s of %s from %.0f um to its pin" \
      [$inst getName] [$bterm getName] $distance]
    incr moved
  }
  puts "PORTBUFFERS moved $moved"
}

proc check_port_buffers {{stop 1}} {
  set nets [port_buffer_nets $stop]
  set free 0
  set far {}
  foreach net $nets {
    if {![$net isDoNotTouch]} { incr free }
    lassign [port_buffer_of $net] inst bterm
    set distance [port_buffer_distance $bterm $inst]
    if {$distance > $::port_buffer_reach} {
      lappend far [format "%s:%.0f" [$bterm getName] $distance]
    }
  }
  puts "PORTBUFFERS buffered [llength $nets] not held $free beyond $::port_buffer_reach um [llength $far]"
  if {[llength $far] > 0} {
    puts "PORTBUFFERS ports whose buffer stands beyond $::port_buffer_reach um (um): $far"
  }
  if {$free > 0 && $stop} {
    error "$free port nets are not held"
  }
  if {[llength $far] > 0 && $stop} {
    error "[llength $far] port buffers stand beyond $::port_buffer_reach um"
  }
}

# Antenna repair joins its diodes by odb, which refuses a held net
# (ODB-0373), so the port nets are released for it and held again after.
proc repair_antennas_all_nets {args} {
  set released {}
  foreach net [port_buffer_nets 0] {
    if {[$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend released $net
    }
  }
  set result [repair_antennas {*}$args]
  foreach net $released {
    $net setDoNotTouch 1
  }
  puts "PORTBUFFERS released and held again [llength $released]"
  return $result
}
