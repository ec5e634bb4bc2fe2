# ==============================================================================
# ofdm_evm_flow.sdc: implementation view, test controls left free
# ==============================================================================

# Read after the functional constraints. Scan enable and test mode are freed
# so that shift and reset-bypass paths are repaired too, for hold above all.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# Scan enable is constant in every signed-off mode, so its setup paths, mostly
# into the clock gates' test enables, are not repaired. Its hold paths stay.
set_false_path -setup -from [get_ports scan_en]

# Electrical limits for the flow's repairs. The cells' own Liberty limits
# (2.5 ns, 0.3 pF) let a small gate drive a long wire with a slow edge, and
# routing then showed such nets over sign-off's limits. The memories' input
# pins keep their Liberty limit of 0.595 ns, which the repairs meet with the
# flow's slew margin.
set_max_transition 1.0 [current_design]
set_max_capacitance 0.25 [current_design]

# ------------------------------------------------------------------ reset clear arcs
# Each reset synchronizer clears its registers at its own clock edge, so
# the flow times the paths from there through the clear pins, which sign-off
# leaves out. Registers, memories and clock gates of the synchronizer's own
# clock are cleared by the same edge or hold no state across a reset, so
# those paths are not repaired.
sta::set_preset_clr_arcs_enabled 1
set clear_pins [all_registers -async_pins]

# all_registers -data_pins also returns the clear pins, whose recovery and
# removal checks must stay, so they are taken out of the endpoint lists.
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
set clock_gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
set host_gate [get_pins {g_regs/u_cell/GATE}]
set core_gates {}
foreach gate [get_pins -of_objects $clock_gates -filter "name == GATE"] {
  if {[get_full_name $gate] ne [get_full_name $host_gate]} {
    lappend core_gates $gate
  }
}
set_false_path -setup -from [get_cells {u_core_reset/stage2*}] -through $clear_pins \
  -to [concat [dict get $data_pins clk] $core_gates]
set_false_path -setup -from [get_cells {u_host_reset/stage2*}] -through $clear_pins \
  -to [concat [dict get $data_pins aclk] $host_gate]

# Test mode is constant in every signed-off mode, and the reset ports reach
# the clear pins directly only in test mode, whose shift holds them inactive.
set_false_path -setup -from [get_ports {rst_n aresetn test_mode}] -through $clear_pins
