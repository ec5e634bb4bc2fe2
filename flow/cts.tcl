# ==============================================================================
# cts.tcl: clock trees, then timing repair against the built trees
# ==============================================================================

source flow/libraries.tcl
read_db $::env(FLOW_DIR)/3_3_place.odb
foreach sdc $::env(FLOW_SDC) {
  read_sdc $sdc
}
source flow/rc.tcl
set_dont_use $::env(DONT_USE_CELLS)

# ------------------------------------------------------------------ trees
# Liberty's fanout limit of 8 binds the tree too, leaves and root alike.
# Inner levels take CTS_TREE_BUF and leaf clusters CTS_SINK_BUF. The builder
# adds no dummy loads: in release 1.1 it hung 223 of them on the tree, each
# switching at the clock rate and driving nothing (runs/clock_power.rst).
clock_tree_synthesis -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -root_buf $::env(CTS_BUF_CELL) \
  -buf_list $::env(CTS_TREE_BUF) \
  -sink_clustering_buffer $::env(CTS_SINK_BUF) \
  -dont_use_dummy_load \
  -repair_clock_nets
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------ fanout limit
# Where the builder hangs more than 8 leaf buffers on one small tree's root
# (clknet_0_register_clock took 16), the loads are split by position among
# copies of the root buffer on the same input net, before legalization and
# repair. The copies' input net must stay within the limit too.
set block [ord::get_db_block]
set fanout_limit 8
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  if {[llength $loads] <= $fanout_limit || $driver eq ""} continue
  set inst [$driver getInst]
  set master [$inst getMaster]
  set input ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input [$iterm getNet]
      set input_pin [[$iterm getMTerm] getName]
    }
  }
  set groups [expr {([llength $loads] + $fanout_limit - 1) / $fanout_limit}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  if {$input eq ""} {
    error "CTS: cannot split [$net getName], driven by [$inst getName]"
  }
  set input_loads [expr {$groups - 1}]
  foreach iterm [$input getITerms] {
    if {![$iterm isOutputSignal]} {
      incr input_loads
    }
  }
  if {$input_loads > $fanout_limit} {
    error "CTS: cannot split [$net getName] within the limit of [$input getName]"
  }
  set xs {}
  set ys {}
  set places {}
  foreach iterm $loads {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend xs $x
    lappend ys $y
    lappend places [list $x $y $iterm]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set ordered [lsort -integer -index $axis $places]
  for {set group 1} {$group < $groups} {incr group} {
    set copy [odb::dbInst_create $block $master [$inst getName]_split$group]
    set leaf [odb::dbNet_create $block [$net getName]_split$group]
    $leaf setSigType CLOCK
    [$copy findITerm $input_pin] connect $input
    set members [lrange $ordered [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set x 0
    set y 0
    foreach member $members {
      lassign $member member_x member_y iterm
      set x [expr {$x + $member_x}]
      set y [expr {$y + $member_y}]
      $iterm disconnect
      $iterm connect $leaf
    }
    foreach iterm [$copy getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $leaf
      }
    }
    $copy setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
    $copy setPlacementStatus PLACED
    puts "CTS split [$net getName]: [llength $members] of [llength $loads] loads to [$copy getName]"
  }
}
# ------------------------------------------------------------------ sinks at the wrong place
# The builder hangs some registers on a leaf buffer far away while another
# leaf of the same tree and level, with room under the fanout limit, stands
# near them (u_ingress/beat_pilot: 670 um from its own leaf buffer, 30 um
# from another), and hangs others on an inner level, where they see the
# clock one or more buffers before the rest of their branch (u_lane0's, up
# to 0.3 ns early). A tree here is every net below one clock gate or port,
# through buffers only, and a leaf net one that drives only registers.
# - A register more than CTS_FAR_SINK um from its leaf driver moves to the
#   nearest leaf net of the same tree and depth with fewer than 8 loads, if
#   that driver is at most half as far.
# - A register on a net that also drives buffers moves to the nearest leaf
#   net of its tree at the tree's usual leaf depth with fewer than 8 loads,
#   if that driver is within CTS_FAR_SINK um.
# Each register keeps its clock and its gate; only its leaf buffer changes.
proc sink_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {return [$iterm getInst]}
  }
  return ""
}
proc sink_is_buffer {inst} {
  expr {$inst ne "" && [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]}
}
# A register here is a flop: a clock gate, which drives a clock net, is not.
proc sink_is_register {inst} {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} {return 0}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {return 0}
  }
  return 1
}
proc sink_distance {inst driver} {
  lassign [$inst getLocation] x y
  lassign [$driver getLocation] dx dy
  expr {abs($x - $dx) + abs($y - $dy)}
}
# Root net and depth (buffers between the root and the net) of a clock net
proc sink_root {net} {
  set depth 0
  set driver [sink_driver $net]
  while {[sink_is_buffer $driver]} {
    set input ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {set input [$iterm getNet]}
    }
    if {$input eq ""} break
    set net $input
    set driver [sink_driver $net]
    incr depth
  }
  list [$net getName] $depth
}
set far_bound [expr {int($::env(CTS_FAR_SINK) * [$block getDbUnitsPerMicron])}]
set leaf_nets {}
set mixed_nets {}
set leaf_depths {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [sink_driver $net]
  if {![sink_is_buffer $driver]} continue
  set registers 0
  set others 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[sink_is_register [$iterm getInst]]} {incr registers} else {incr others}
  }
  if {$registers == 0} continue
  lassign [sink_root $net] root depth
  if {$others == 0} {
    dict lappend leaf_nets $root [list $net $driver $depth]
    dict incr leaf_depths "$root $depth"
  } else {
    lappend mixed_nets [list $net $driver $root $depth]
  }
}
# The usual leaf depth of each tree
set usual_depth {}
dict for {key count} $leaf_depths {
  lassign $key root depth
  if {![dict exists $usual_depth $root] || $count > [lindex [dict get $usual_depth $root] 1]} {
    dict set usual_depth $root [list $depth $count]
  }
}
proc sink_nearest {inst candidates depth limit exclude fanout_limit} {
  set best ""
  set best_distance $limit
  foreach candidate $candidates {
    lassign $candidate net driver net_depth
    if {$net eq $exclude || $net_depth != $depth} continue
    if {[$net getITermCount] - 1 >= $fanout_limit} continue
    set distance [sink_distance $inst $driver]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  list $best $best_distance
}
set far_moved 0
dict for {root members} $leaf_nets {
  foreach member $members {
    lassign $member net driver depth
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set here [sink_distance $inst $driver]
      if {$here <= $far_bound} continue
      lassign [sink_nearest $inst $members $depth [expr {$here / 2}] $net $fanout_limit] best distance
      if {$best eq ""} {
        puts "CTS far sink [$inst getName]: [expr {$here / 1000.0}] um from [$driver getName], no nearer leaf"
        continue
      }
      $iterm disconnect
      $iterm connect $best
      incr far_moved
      puts "CTS far sink [$inst getName]: [expr {$here / 1000.0}] um from [$driver getName] to [$best getName], [expr {$distance / 1000.0}] um"
    }
  }
}
set inner_moved 0
foreach mixed $mixed_nets {
  lassign $mixed net driver root depth
  if {![dict exists $leaf_nets $root]} continue
  set target [lindex [dict get $usual_depth $root] 0]
  if {$target <= $depth} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![sink_is_register $inst]} continue
    lassign [sink_nearest $inst [dict get $leaf_nets $root] $target [expr {$far_bound + 1}] "" $fanout_limit] best distance
    if {$best eq ""} {
      puts "CTS inner sink [$inst getName] on [$net getName]: no leaf within reach"
      continue
    }
    $iterm disconnect
    $iterm connect $best
    incr inner_moved
    puts "CTS inner sink [$inst getName]: [$net getName] (depth $depth) to [$best getName] (depth $target), [expr {$distance / 1000.0}] um"
  }
}
puts "CTS sinks moved: $far_moved far, $inner_moved from inner levels"

global_connect
detailed_placement

# Every tree net within the limit, or the stage stops
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set loads [expr {[$net getITermCount] - 1}]
  if {$loads > $fanout_limit} {
    error "CTS: fanout $loads on [$net getName]"
  }
}

# ------------------------------------------------------------------ constraints on the tree
# Port budgets count from the registers' mean clock arrival, which exists only
# now, and only with the tree's wires: the constraints are read after the
# estimate, as sign-off reads them after extraction, and the estimate is made
# again, since a load set after parasitics is timed wrongly until then.
estimate_parasitics -placement
set ::clock_tree_built 1
foreach sdc $::env(FLOW_SDC) {
  read_sdc $sdc
}

# ------------------------------------------------------------------ repair
# Hold repair at both corners also covers the SRAM inputs, whose hold is
# about 1 ns at the slow corner.
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose
global_connect

# ------------------------------------------------------------------ report
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -corner slow -group_path_count 3 -digits 3
report_checks -path_delay min -corner fast -group_path_count 3 -digits 3
report_design_area

write_db $::env(FLOW_DIR)/4_cts.odb
