# ==============================================================================
# port_buffers.tcl: the port buffers of every signal port, held and checked
# ==============================================================================
# A signal port is buffered when its net has one load, a buffer, besides any
# antenna diodes. The clock ports are not buffered, an unread input has no
# load, and a constant output is driven by its tie cell. Placement stops on
# a port that is neither; the final stage reports it, and the Liberty check
# of the views judges what it costs.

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

proc check_port_buffers {{stop 1}} {
  set nets [port_buffer_nets $stop]
  set free 0
  foreach net $nets {
    if {![$net isDoNotTouch]} { incr free }
  }
  puts "PORTBUFFERS buffered [llength $nets] not held $free"
  if {$free > 0 && $stop} {
    error "$free port nets are not held"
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
