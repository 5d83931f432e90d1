# Scan stitching and detailed placement

source flow/settings.tcl
read_stage 3_1_global_place
set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [$db findMaster $scan_buffer_master]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc is_scan_flop {inst} {
  expr {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"}
}

proc is_clock_gate {inst} {
  regexp {^ICG} [[$inst getMaster] getName]
}

# Follow a net back through buffers and inverters to the pin or port that drives it
proc source_of {net} {
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq ""} { return $net }
    set inst [$driver getInst]
    set inputs [lmap iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { set iterm } else continue
    }]
    if {[llength $inputs] != 1} { return $driver }
    set net [[lindex $inputs 0] getNet]
  }
  return $net
}

# Find the clock port of a flop through buffers and clock gates
proc clock_port_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while 1 {
    set origin [source_of $net]
    if {[string match *dbNet* $origin]} {
      set ports [$origin getBTerms]
      if {[llength $ports] != 1} { error "no clock port for [$inst getName]" }
      return [[lindex $ports 0] getName]
    }
    set gate [$origin getInst]
    if {![is_clock_gate $gate]} { error "clock of [$inst getName] comes from [$gate getName]" }
    set net [[$gate findITerm CLK] getNet]
  }
}

proc location_of {inst} {
  global dbu
  lassign [$inst getLocation] x y
  list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
}

# Distance along a Hilbert curve over the die, so that neighbours on it are neighbours on the die
proc curve_index {x y} {
  global die_side
  set n 1024
  set x [expr {min($n - 1, int($x / $die_side * $n))}]
  set y [expr {min($n - 1, int($y / $die_side * $n))}]
  set index 0
  for {set s [expr {$n / 2}]} {$s > 0} {set s [expr {$s / 2}]} {
    set rx [expr {($x & $s) > 0}]
    set ry [expr {($y & $s) > 0}]
    incr index [expr {$s * $s * ((3 * $rx) ^ $ry)}]
    if {$ry == 0} {
      if {$rx == 1} {
        set x [expr {$n - 1 - $x}]
        set y [expr {$n - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

proc by_curve {items} {
  lmap item [lsort -integer -index 0 [lmap item $items { list [curve_index {*}[lindex $item 1]] {*}$item }]] {
    lrange $item 1 end
  }
}

set die_box [$block getDieArea]
set die_side [expr {double(max([$die_box xMax], [$die_box yMax])) / $dbu}]

# Make a buffer at a location and return it
set new_cells 0
proc make_buffer {name x y} {
  global block buffer_master dbu new_cells
  set inst [odb::dbInst_create $block $buffer_master $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  incr new_cells
  return $inst
}

# Sort the scan flops by clock and find the first stages of synchronizers
set flops {}
set clock_of [dict create]
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} continue
  lappend flops $inst
  dict set clock_of $inst [clock_port_of $inst]
}
set first_stages [dict create]
foreach inst $flops {
  set origin [source_of [[$inst findITerm D] getNet]]
  if {[string match *dbNet* $origin]} {
    set ports [lmap port [$origin getBTerms] { $port getName }]
    if {[llength $ports] && [lindex $ports 0] in $async_inputs} { dict set first_stages $inst 1 }
  } elseif {[dict exists $clock_of [$origin getInst]] && [dict get $clock_of [$origin getInst]] ne [dict get $clock_of $inst]} {
    dict set first_stages $inst 1
  }
}
puts "Scan flops [llength $flops], synchronizer first stages [dict size $first_stages]"

# Keep each first stage ahead of its own second stage, so that no chain ends on it
set second_of [dict create]
foreach inst $flops {
  set origin [source_of [[$inst findITerm D] getNet]]
  if {[string match *dbNet* $origin]} continue
  set previous [$origin getInst]
  if {[dict exists $first_stages $previous] && [dict get $clock_of $previous] eq [dict get $clock_of $inst]} {
    dict set second_of $previous $inst
  }
}
set segments [dict create]
set placed_second [dict create]
dict for {first second} $second_of { dict set placed_second $second 1 }
foreach inst $flops {
  if {[dict exists $placed_second $inst]} continue
  set members [list $inst]
  if {[dict exists $second_of $inst]} { lappend members [dict get $second_of $inst] }
  dict lappend segments [dict get $clock_of $inst] [list $members [location_of $inst]]
}

# Cut each clock's flops into chains of equal length along the curve
# A chain holds segments, a synchronizer's two stages being one segment, so that turning it keeps their order.
set chains {}
dict for {clock count} $scan_chains_per_clock {
  if {![dict exists $segments $clock]} { error "no scan flops on clock $clock" }
  set ordered [lmap segment [by_curve [dict get $segments $clock]] { lindex $segment 0 }]
  set total [llength [concat {*}$ordered]]
  set chain {}
  set length 0
  set done 0
  foreach segment $ordered {
    lappend chain $segment
    incr length [llength $segment]
    if {$length >= ($done + 1) * $total / $count && $done < $count - 1} {
      lappend chains [list $clock $chain]
      set chain {}
      incr done
    }
  }
  lappend chains [list $clock $chain]
}
set covered [tcl::mathop::+ {*}[lmap chain $chains { llength [concat {*}[lindex $chain 1]] }]]
if {$covered != [llength $flops]} { error "chains hold $covered of [llength $flops] scan flops" }
if {[llength $chains] != $scan_chain_count} { error "[llength $chains] chains, not $scan_chain_count" }

# Give each chain the free scan port pair nearest to its ends, turning it where that is shorter
proc port_location {name} {
  global block dbu
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Number the chains by clock in the order of the settings, each clock taking the next block of port pairs
set first_port [dict create]
set next 0
dict for {clock count} $scan_chains_per_clock {
  dict set first_port $clock $next
  incr next $count
}
set assigned {}
foreach chain $chains {
  lassign $chain clock segments
  set head [location_of [lindex $segments 0 0]]
  set tail [location_of [lindex $segments end end]]
  set best ""
  set low [dict get $first_port $clock]
  for {set i $low} {$i < $low + [dict get $scan_chains_per_clock $clock]} {incr i} {
    if {[lsearch -exact -index 0 $assigned $i] >= 0} continue
    set scan_in [port_location scan_in\[$i\]]
    set scan_out [port_location scan_out\[$i\]]
    set forward [expr {[distance $scan_in $head] + [distance $tail $scan_out]}]
    set backward [expr {[distance $scan_in $tail] + [distance $head $scan_out]}]
    set cost [expr {min($forward, $backward)}]
    if {$best eq "" || $cost < [lindex $best 1]} { set best [list $i $cost [expr {$backward < $forward}]] }
  }
  lassign $best index cost turn
  if {$turn} { set segments [lreverse $segments] }

  # Move a lone first stage from the end of the chain to its start
  for {set moves 0} {$moves < [llength $segments] && [dict exists $first_stages [lindex $segments end end]]} {incr moves} {
    set segments [linsert [lrange $segments 0 end-1] 0 [lindex $segments end]]
  }
  if {[dict exists $first_stages [lindex $segments end end]]} { error "chain $index can only end on a synchronizer" }
  lappend assigned [list $index $clock [concat {*}$segments]]
}
set assigned [lsort -integer -index 0 $assigned]

# Remove a buffer or tie cell that drives nothing, and the drivers behind it that then drive nothing
proc remove_unloaded {inst} {
  while {$inst ne "" && [regexp {^(BUF|TIE)} [[$inst getMaster] getName]]} {
    set output [lindex [lmap iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0]
    set net [$output getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} return
    set input [$inst findITerm A]
    set before [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
    set inst ""
    if {$before ne "NULL" && [set driver [driver_of $before]] ne ""} { set inst [$driver getInst] }
  }
}

# Drive an output port from a new buffer, in place of its tie cell or old driver
proc output_buffer {port source_net} {
  global block
  set net [[$block findBTerm $port] getNet]
  set old [driver_of $net]
  if {$old ne ""} {
    $old disconnect
    remove_unloaded [$old getInst]
  }
  lassign [port_location $port] x y
  set buffer [make_buffer scan_out_buffer_[string map {[ _ ] {}} $port] $x $y]
  [$buffer findITerm A] connect $source_net
  [$buffer findITerm Y] connect $net
}

# Bring an input port to a pin through a new buffer
proc input_buffer {port pin} {
  global block
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  lassign [port_location $port] x y
  set buffer [make_buffer scan_in_buffer_[string map {[ _ ] {}} $port] $x $y]
  set inner [odb::dbNet_create $block scan_in_net_[string map {[ _ ] {}} $port]]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $inner
  $pin connect $inner
}

# Stitch the chains, each flop's QN to the next one's scan input
# SDFH has only an inverting output, so the data inverts at every stage.
set chain_file [open $result_dir/scan_chains.txt w]
foreach chain $assigned {
  lassign $chain index clock members
  input_buffer scan_in\[$index\] [[lindex $members 0] findITerm SI]
  set previous [lindex $members 0]
  foreach inst [lrange $members 1 end] {
    [$inst findITerm SI] connect [[$previous findITerm QN] getNet]
    set previous $inst
  }
  output_buffer scan_out\[$index\] [[$previous findITerm QN] getNet]
  puts $chain_file "chain $index clock $clock length [llength $members] inverting [expr {[llength $members] % 2}]"
  foreach inst $members { puts $chain_file "  [$inst getName]" }
  puts [format "Chain %2d on %-4s %5d flops" $index $clock [llength $members]]
}
close $chain_file

# Gather the scan enable loads: the scan flops and the clock gates' test enables
set enable_loads {}
set old_drivers {}
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst] || [is_clock_gate $inst]} {
    set iterm [$inst findITerm SE]
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      set driver [driver_of $net]
      if {$driver ne ""} { lappend old_drivers [[$driver getInst] getName] }
      $iterm disconnect
    }
    lappend enable_loads [list $iterm [location_of $inst]]
  }
}

# Remove the buffers that drove only those pins
foreach name [lsort -unique $old_drivers] {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} { remove_unloaded $inst }
}
set scan_enable_net [[$block findBTerm scan_enable] getNet]

# Build the scan enable tree by location, from the leaves up
set level 0
while {[llength $enable_loads] > 1 || $level == 0} {
  incr level
  set ordered [by_curve $enable_loads]
  set enable_loads {}
  for {set first 0} {$first < [llength $ordered]} {incr first $scan_enable_fanout} {
    set group [lrange $ordered $first [expr {$first + $scan_enable_fanout - 1}]]
    set x [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 1 0 }]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 1 1 }]] / [llength $group]}]
    set name scan_enable_${level}_[llength $enable_loads]
    set buffer [make_buffer ${name}_buffer $x $y]
    set net [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm Y] connect $net
    foreach load $group { [lindex $load 0] connect $net }
    lappend enable_loads [list [$buffer findITerm A] [list $x $y]]
  }
}
[lindex $enable_loads 0 0] connect $scan_enable_net
puts "Scan enable tree of $level levels"
puts "Added $new_cells buffers"
global_connect

# Legalize, then repair the new nets
detailed_placement
estimate_parasitics -placement
repair_design
buffer_missing_ports
detailed_placement
improve_placement
check_placement

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

write_db $result_dir/3_place.odb
