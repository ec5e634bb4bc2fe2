# ==============================================================================
# clock_tree_report.tcl: every cell of the clock trees, for clock_tree_summary.py
# ==============================================================================
# Reads CLOCK_ODB with the parasitics of CLOCK_SPEF_SLOW and CLOCK_SPEF_FAST
# (or global-route estimates with CLOCK_GLOBAL_ROUTE set, else placement
# ones), walks each clock from its pin through buffers and clock gates, and
# writes CLOCK_TREE_DUMP, one line a cell:
#   NODE level name cell x y fanout net wire_fF pin_fF slow_ns fast_ns parent
#   SINK level name cell pin x y slow_ns fast_ns parent
# Arrivals are at the cell's clock input, midway between early and late, as
# the port budgets count them. A sink is a register, latch or macro clock pin,
# or a cell whose output drives no clock net (a dummy load). The file then
# lists the hold cells on paths between the two clocks and the worst hold
# slack of those paths at the fast corner.

source flow/libraries.tcl
read_db $::env(CLOCK_ODB)
set ::clock_tree_built 1
source flow/rc.tcl
if {[info exists ::env(CLOCK_SPEF_SLOW)]} {
  read_spef -corner slow $::env(CLOCK_SPEF_SLOW)
  read_spef -corner fast $::env(CLOCK_SPEF_FAST)
} elseif {[info exists ::env(CLOCK_GLOBAL_ROUTE)]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
foreach sdc $::env(FLOW_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

set block [ord::get_db_block]
set slow [sta::find_scene slow]
set out [open $::env(CLOCK_TREE_DUMP) w]
puts $out "# Clock trees of [file tail $::env(CLOCK_ODB)], written by flow/clock_tree_report.tcl"

# Arrival at a pin, slow then fast, in ns; "-" where the clock does not arrive.
proc tree_arrival {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  set result {}
  foreach corner {slow fast} {
    set value "-"
    dict for {clock corners} $times {
      if {[dict exists $corners $corner]} {
        set value [format %.4f [expr {[dict get $corners $corner] * 1e9}]]
      }
    }
    lappend result $value
  }
  return $result
}

proc tree_walk {net level parent} {
  global out slow
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    set x [expr {$x / 1000.0}]
    set y [expr {$y / 1000.0}]
    lassign [tree_arrival $iterm] at_slow at_fast
    set next ""
    # Clock gates are latches in Liberty; their output is followed all the same.
    if {![$master isBlock] && (![$master isSequential] || [string match *lgcp* [$master getName]])} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
          set next [$output getNet]
        }
      }
    }
    if {$next ne ""} {
      set sta_net [get_nets [$next getName]]
      puts $out [format "NODE %d %s %s %.2f %.2f %d %s %.2f %.2f %s %s %s" $level [$inst getName] \
        [$master getName] $x $y [expr {[$next getITermCount] - 1}] [$next getName] \
        [expr {[$sta_net wire_capacitance $slow max] * 1e15}] [expr {[$sta_net pin_capacitance $slow max] * 1e15}] \
        $at_slow $at_fast $parent]
      tree_walk $next [expr {$level + 1}] [$inst getName]
    } else {
      puts $out [format "SINK %d %s %s %s %.2f %.2f %s %s %s" $level [$inst getName] [$master getName] \
        [[$iterm getMTerm] getName] $x $y $at_slow $at_fast $parent]
    }
  }
}

foreach port {clk aclk} {
  set net [[$block findBTerm $port] getNet]
  puts $out [format "ROOT %s %s %d" $port [$net getName] [expr {[$net getITermCount]}]]
  tree_walk $net 1 $port
}

# ------------------------------------------------------------------ the two clocks
# A hold cell counts against a pair of clocks when a hold path between them
# runs through it.
# Hold cells are those that repair_timing names hold<number>, in any module
# (the database is flat, and a name keeps its module path).
set hold_cells {}
foreach inst [get_cells -quiet *hold*] {
  if {[regexp {(^|/)hold[0-9]+$} [get_full_name $inst]]} {
    lappend hold_cells $inst
  }
}
set counts {aclk-clk 0 clk-aclk 0}
foreach inst $hold_cells {
  set output [get_pins -of_objects $inst -filter "direction == output"]
  foreach {from to} {aclk clk clk aclk} {
    if {[llength [find_timing_paths -through $output -from [get_clocks $from] -to [get_clocks $to] \
                    -path_delay min -corner fast]]} {
      dict incr counts $from-$to
    }
  }
}
puts $out [format "HOLDCELLS total %d aclk_to_clk %d clk_to_aclk %d" [llength $hold_cells] \
  [dict get $counts aclk-clk] [dict get $counts clk-aclk]]
foreach {from to} {aclk clk clk aclk} {
  set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay min -corner fast \
               -group_path_count 100000 -endpoint_path_count 1]
  if {![llength $paths]} {
    error "clock_tree_report: no hold path from $from to $to"
  }
  puts $out [format "CROSSING %s %s endpoints %d worst_hold_fast %.4f" $from $to [llength $paths] \
    [get_property [lindex $paths 0] slack]]
}
puts $out "END"
close $out
