# laypnr commands and options for the layout scripts

# Hold nets to a range of layers
# set_routing_layers -clock leaves out the nets into clock gates, which the
# router takes for register clock pins, so their range is set net by net.
proc hold_net_layers {nets layers} {
  set_net_routing -layers $layers [lmap net $nets { get_nets [$net getName] }]
  puts "Held [llength $nets] nets to $layers"
}

# Bound the skew that the tree builder may spend on setup
proc clock_tree_options {max_skew} {
  list -max_skew $max_skew
}

# Keep setup repair on a routed design to the cells of failing paths
proc routed_setup_options {} {
  list -few_cells
}

# Keep hold repair on a routed design to the ends that miss, where a grade asks for it
proc routed_hold_options {} {
  if {[info exists ::eco_hold_missed_only] && $::eco_hold_missed_only} {
    return -hold_missed_only
  }
  return {}
}
