# Timing ECO on the routed design

source flow/settings.tcl
source flow/late_settings.tcl
source $::env(LAYOUT_HOOKS)

set eco_from 5_2_route
if {[info exists ::env(ECO_FROM)]} { set eco_from $::env(ECO_FROM) }
read_corners $eco_from
set_dont_use $dont_use_cells
unset_dont_use [get_lib_cells [lmap cell $hold_cells { string cat */ $cell }]]

set block [ord::get_db_block]

# Take sign-off's parasitics of this layout where they are given, else extract
# Sign-off writes one file a corner, named as the kit's Liberty files end.
if {[info exists ::env(ECO_SPEF_DIR)]} {
  puts "Reading sign-off's parasitics from $::env(ECO_SPEF_DIR)"
  read_spef -corner slow $::env(ECO_SPEF_DIR)/SS.spef
  read_spef -corner fast $::env(ECO_SPEF_DIR)/FF.spef
} else {
  extract_wires $result_dir/${eco_from}.spef
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min

# List a net's pins
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] { $iterm getId }]
}

# Repair, route and extract in rounds
# A grade may ask for more than one, since the repair times the nets that it
# reroutes from estimates, and the next extraction can read them slower.
set eco_rounds_total 1
if {[info exists eco_rounds]} { set eco_rounds_total $eco_rounds }
for {set round 1} {$round <= $eco_rounds_total} {incr round} {
  # Note each cell's master and place and each net's pins
  set before_cells {}
  foreach inst [$block getInsts] {
    dict set before_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  set before_nets {}
  foreach net [$block getNets] {
    dict set before_nets [$net getName] [net_pins $net]
  }

  # Repair on the extracted wires at both corners
  remove_fillers
  global_route -start_incremental
  repair_design -slew_margin $slew_margin
  repair_timing -setup -setup_margin $routed_setup_margin {*}[routed_setup_options]
  repair_timing -hold -hold_margin $hold_margin {*}[routed_hold_options]
  repair_design -slew_margin $slew_margin
  if {[info exists setup_after_hold] && $setup_after_hold} {
    repair_timing -setup -setup_margin $routed_setup_margin {*}[routed_setup_options]
  }

  # Delay the reset pins into their synchronizers' first stages
  # The repairs above time the func mode, where the reset pins are asynchronous
  # and carry no hold check. In shift mode they are clocked inputs, and the path
  # from presetn into its first stage missed hold by 4 ps at FF. One hold cell
  # ahead of each first stage gives that path its margin.
  # The cells go in once, in the first round.
  if {$round == 1} {
    set reset_hold_master HB2xp67_ASAP7_75t_L
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![regexp {^u_rst_(core|apb)\.sync_meta} $name]} continue
      set pin [get_pins [[$inst findITerm D] getName]]
      regsub -all {[^A-Za-z0-9_]} $name _ base
      insert_buffer -buffer_cell $reset_hold_master -load_pins $pin -buffer_name reset_hold_$base -net_name reset_hold_${base}_net
      puts "Added a hold cell ahead of $name"
    }
  }
  buffer_missing_ports

  # Legalize the new and resized cells alone
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_cells $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[lindex [dict get $before_cells $name] 0] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement

  # Take the wires off every net whose pins changed or moved
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_cells $name] && [dict get $before_cells $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial]} continue
    if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]} { dict set touched $name $net }
  }
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  puts "Took the wires off [dict size $touched] nets"

  # Route the touched nets again
  hold_net_layers [clock_trunk_nets] $clock_trunk_layers
  global_route -end_incremental
  lassign [split $signal_layers -] bottom_layer top_layer
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $result_dir/5_3_eco_drc.rpt -verbose 1
  set antennas [check_antennas -report_file $result_dir/5_3_antenna.rpt]
  if {$antennas} {
    error "$antennas nets break the antenna rules after the ECO"
  }

  # Report the repaired timing on new extraction
  extract_wires $result_dir/5_3_eco.spef
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_tns -min
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

write_db $result_dir/5_3_eco.odb
