# Steps shared by the ECO stages

# Note each cell's master and place and each net's pins
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] { $iterm getId }]
}

proc note_layout {} {
  global before_cells before_nets
  set block [ord::get_db_block]
  set before_cells {}
  foreach inst [$block getInsts] {
    dict set before_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  set before_nets {}
  foreach net [$block getNets] {
    dict set before_nets [$net getName] [net_pins $net]
  }
}

# Legalize the new and resized cells alone
proc legalize_new_cells {} {
  global before_cells
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before_cells $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[lindex [dict get $before_cells $name] 0] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement
}

# Take the wires off every net whose pins changed or moved, and route those nets again
proc reroute_touched {drc_report} {
  global before_cells before_nets clock_trunk_layers signal_layers
  set block [ord::get_db_block]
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

  hold_net_layers [clock_trunk_nets] $clock_trunk_layers
  global_route -end_incremental
  lassign [split $signal_layers -] bottom_layer top_layer
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $drc_report -verbose 1
}

# Report timing on new extraction
proc report_extracted {spef} {
  extract_wires $spef
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_tns -min
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# Find a cell or a pin's net, and stop if there is none
proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "no cell $name in the layout" }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { error "[$inst getName]/$pin is not connected" }
  return $net
}

proc center_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Scan enable net of the scan flop nearest a point, in database units
proc nearest_scan_enable {point} {
  global scan_flops
  set best ""
  foreach inst $scan_flops {
    lassign [center_of $inst] x y
    set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    if {$best eq "" || $distance < [lindex $best 1]} { set best [list $inst $distance] }
  }
  pin_net [lindex $best 0] SE
}

# Read and write the list of scan chains that the shift check takes
proc chain_list {file} {
  set chains {}
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[regexp {^chain (\d+) clock (\S+) length (\d+)} $line -> index clock length]} {
      set current $index
      dict set chains $index clock $clock
      dict set chains $index members {}
    } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
      dict with chains $current { lappend members $name }
    }
  }
  close $channel
  return $chains
}

proc write_chains {chains file} {
  set channel [open $file w]
  dict for {index chain} $chains {
    set length [llength [dict get $chain members]]
    puts $channel "chain $index clock [dict get $chain clock] length $length inverting [expr {$length % 2}]"
    foreach name [dict get $chain members] { puts $channel "  $name" }
  }
  close $channel
}

# List the cells that an earlier stage and this one added
proc write_added_cells {earlier file} {
  global before_cells
  set channel [open $earlier]
  set added [split [string trim [read $channel]] \n]
  close $channel
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $before_cells [$inst getName]]} { lappend added [$inst getName] }
  }
  set channel [open $file w]
  puts $channel [join [lsort -unique $added] \n]
  close $channel
  puts "The ECO added [llength [lsort -unique $added]] cells in all"
}
