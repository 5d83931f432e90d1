# Clock tree faults for the clock check

set block [ord::get_db_block]

# Pick the first trunk net below the root buffer, a leaf buffer and an SRAM
set root [[$block findBTerm clk] getNet]
foreach iterm [$root getITerms] {
  if {[$iterm isInputSignal]} { set trunk [[[$iterm getInst] findITerm Y] getNet]; break }
}
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_* [$inst getName]]} { set leaf $inst; break }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { set sram $inst; break }
}

# Route the trunk net on M2 to M4 and take the SRAM off its clock net
set sram_net [[$sram findITerm clk] getNet]
source $::env(LAYOUT_HOOKS)
hold_net_layers [list $trunk] M2-M4
global_route -start_incremental
[$sram findITerm clk] disconnect
foreach net [list $trunk $sram_net] {
  odb::dbWire_destroy [$net getWire]
}
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7
puts "clock fault: [$trunk getName] routed on M2 to M4"
puts "clock fault: [$sram getName] has no clock"

# Slow one leaf buffer by 400 ps
set_assigned_delay -cell -from [get_pins [$leaf getName]/A] -to [get_pins [$leaf getName]/Y] 400
puts "clock fault: [$leaf getName] takes 400 ps"
