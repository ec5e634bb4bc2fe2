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

# ==============================================================================
# Reset clear arcs
# ==============================================================================
# Each reset synchronizer clears its registers at its own clock edge, and
# the paths from there through the clear pins onward are timed here with
# OpenSTA's preset and clear arcs on, which sign-off leaves off. Paths to
# the functional output ports and to registers and clock gates of the
# other clock are judged (scan_out is read only while the resets are
# held). Paths to
# registers, memories and clock gates of the synchronizer's own clock are
# reported: those registers are cleared by the same edge, and the memories
# hold no defined state across a core reset.

sta::set_preset_clr_arcs_enabled 1
set clear_pins [all_registers -async_pins]
if {[llength $clear_pins] == 0} {
  error "timing_report.tcl: no register has a clear pin"
}

# Clear roots
# Every clear pin must trace back through buffers and inverters to the
# synchronizer of its register's own clock, or to a tie cell (the lockup
# latches), so that the split below holds.
proc clear_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return "port:[[lindex [$net getBTerms] 0] getName]"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_tiehi $master]} {
      return tie
    }
    if {![regexp {^sg13g2_(buf|inv)_} $master]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return none
}

set synchronizer [dict create clk u_core_reset aclk u_host_reset]
set domain [dict create]
foreach clock {clk aclk} {
  foreach register [all_registers -clock $clock] {
    dict set domain [get_full_name $register] $clock
  }
}
set misplaced 0
foreach pin $clear_pins {
  set iterm [sta::sta_to_db_pin $pin]
  set name [get_full_name [get_cells -of_objects $pin]]
  set root [clear_root $iterm]
  if {$root eq "tie"} {
    continue
  } elseif {![dict exists $domain $name]} {
    puts "CLEARROOT $name has no clock"
    incr misplaced
  } elseif {![string match "[dict get $synchronizer [dict get $domain $name]]/*" $root]} {
    puts "CLEARROOT $name on [dict get $domain $name] cleared from $root"
    incr misplaced
  }
}
if {$misplaced > 0} {
  error "timing_report.tcl: $misplaced clear pins are not cleared from their own clock's synchronizer"
}

# Worst slack of one group, or none
proc clear_worst {delay from to} {
  set paths [find_timing_paths -path_delay $delay -from $from -through $::clear_pins -to $to \
               -group_path_count 1 -endpoint_path_count 1]
  set worst none
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "none" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Clock gates by clock: g_regs gates aclk, every other gates clk.
set gates [dict create clk {} aclk {}]
foreach gate [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"] -filter "name == GATE"] {
  dict lappend gates [expr {[string match g_regs/* [get_full_name $gate]] ? "aclk" : "clk"}] $gate
}
if {[llength [dict get $gates aclk]] != 1 || [llength [dict get $gates clk]] == 0} {
  error "timing_report.tcl: clock gates not found"
}

# all_registers -data_pins also returns the clear pins, whose recovery and
# removal checks sign-off times, so they are left out of the endpoints.
set clear_names [dict create]
foreach pin $clear_pins {
  dict set clear_names [get_full_name $pin] 1
}
set data_pins [dict create clk {} aclk {}]
foreach clock {clk aclk} {
  foreach pin [all_registers -clock $clock -data_pins] {
    if {![dict exists $clear_names [get_full_name $pin]]} {
      dict lappend data_pins $clock $pin
    }
  }
}

set groups {}
set found 0
set missed 0
foreach {clock other} {clk aclk aclk clk} {
  set from [get_cells -filter "ref_name != sg13g2_tiehi" "[dict get $synchronizer $clock]/stage2*"]
  if {[llength $from] != 1} {
    error "timing_report.tcl: no single last stage in [dict get $synchronizer $clock]"
  }
  set judged [list \
    "$clock>$other" [concat [dict get $data_pins $other] [dict get $gates $other]] \
    "$clock>outputs" [get_ports {s_axis_tready m_axis_tvalid s_axil_* irq}] \
    "$clock>m_axis_tdata" [get_ports {m_axis_tdata[*]}]]
  foreach {name to} $judged {
    set setup [clear_worst max $from $to]
    set hold [clear_worst min $from $to]
    foreach slack [list $setup $hold] {
      if {$slack ne "none"} {
        incr found
        if {$slack < 0} {
          incr missed
        }
      }
    }
    lappend groups [format "%s setup %s hold %s" $name \
      [expr {$setup eq "none" ? "none" : [format %.3f $setup]}] \
      [expr {$hold eq "none" ? "none" : [format %.3f $hold]}]]
  }
  set own [clear_worst max $from [concat [dict get $data_pins $clock] [dict get $gates $clock]]]
  lappend groups [format "%s>%s(reported) setup %s" $clock $clock \
    [expr {$own eq "none" ? "none" : [format %.3f $own]}]]
}

# The shift mode holds both resets inactive by case analysis, so it has
# no such path. Any other mode must have some.
set held [regexp {set_case_analysis 1 \[get_ports \{rst_n aresetn\}\]} [read [open constraints/ofdm_evm_$mode.sdc]]]
if {$found == 0 && !$held} {
  error "timing_report.tcl: no path through a clear pin in mode $mode"
}
if {$found > 0 && $held} {
  error "timing_report.tcl: paths through clear pins in mode $mode, which holds the resets"
}
set verdict [expr {$missed > 0 ? "MISS" : ($held ? "MET (resets held)" : "MET")}]
foreach group $groups {
  puts "CLEARARCS $mode $corner $group"
}
puts "CLEARARCS $mode $corner verdict $verdict ($missed of $found judged figures negative)"
report_checks -path_delay max -through $clear_pins -to [concat [dict get $data_pins aclk] [all_outputs]] \
  -group_path_count 3 -endpoint_path_count 1 -digits 3
