# ==============================================================================
# clock_power_report.tcl: power of the clock trees by role, one activity window
# ==============================================================================
# Runs tests/idle_power_report.tcl unchanged (POWER_ODB, POWER_SPEF,
# POWER_VCD, POWER_WINDOW: the design, typical corner, extracted wires and the
# window's activity), then sums the power of each tree cell that
# CLOCK_TREE_ROLES names (written by flow/clock_tree_summary.py --roles), by
# clock, role and place, and the clock pins' share of the registers is left
# in the registers' group, as in the idle-power report. Lines:
#   ROLEPOWER clock role place cells mW
#   ROLETOTAL cells mW
# A named cell missing from the design, or an empty list, is an error.

source tests/idle_power_report.tcl

set file [open $::env(CLOCK_TREE_ROLES)]
set lines [split [read $file] "\n"]
close $file
set sums {}
set counts {}
set total 0.0
set cells 0
set ended 0
foreach line $lines {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  if {$line eq "END"} {
    set ended 1
    continue
  }
  if {[llength $line] != 4} {
    error "clock_power_report: unread line: $line"
  }
  lassign $line clock role place name
  set inst [get_cells -quiet [string map {\\ {}} $name]]
  if {[llength $inst] != 1} {
    error "clock_power_report: no single cell $name"
  }
  set power [expr {1000.0 * [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]}]
  set key "$clock $role $place"
  dict incr counts $key
  dict set sums $key [expr {([dict exists $sums $key] ? [dict get $sums $key] : 0.0) + $power}]
  set total [expr {$total + $power}]
  incr cells
}
if {!$ended || $cells == 0} {
  error "clock_power_report: $::env(CLOCK_TREE_ROLES) is empty or has no end mark"
}
foreach key [lsort [dict keys $sums]] {
  puts [format "ROLEPOWER %s %d %.4f" $key [dict get $counts $key] [dict get $sums $key]]
}
puts [format "ROLETOTAL %d %.4f" $cells $total]
