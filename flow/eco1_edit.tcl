# ECO 1: generation tag on ACK events, added to the routed 1.0 layout

source flow/settings.tcl
source flow/late_settings.tcl
source $::env(LAYOUT_HOOKS)
source flow/eco1_steps.tcl

read_corners eco1_start
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Note each cell's master and place and each net's pins
note_layout

# Free the fill's sites and keep the routing guides
remove_fillers
global_route -start_incremental

# Cells of the change
set flop_master SDFHx1_ASAP7_75t_L
set inverter_master INVx2_ASAP7_75t_R
set xor_master XOR2x1_ASAP7_75t_R
set or_master OR5x1_ASAP7_75t_R
set oai_master OAI21x1_ASAP7_75t_R
set and_master AND2x2_ASAP7_75t_R

proc mean_of {points} {
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

# Create a cell at a point, for the legalizer to take to the nearest free site
set eco_cells {}
proc add_cell {master name point} {
  global eco_cells
  set db_master [[ord::get_db] findMaster $master]
  if {$db_master eq "NULL"} { error "no master $master" }
  set inst [odb::dbInst_create [ord::get_db_block] $db_master $name]
  if {$inst eq "NULL"} { error "cell $name exists already" }
  $inst setLocation {*}$point
  $inst setPlacementStatus PLACED
  lappend eco_cells $inst
  return $inst
}

proc add_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} { error "net $name exists already" }
  return $net
}

# Find the clock nets that drive register clock pins below a net, through buffers alone
proc leaf_nets_below {root} {
  set leaves {}
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {[regexp {^(BUF|INV)} $master]} {
        set output [[$iterm getInst] findITerm Y]
        if {[$output getNet] ne "NULL"} { lappend queue [$output getNet] }
      } elseif {[regexp {^(SDF|DFF)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        set leaf 1
      }
    }
    if {$leaf} { lappend leaves $net }
  }
  return $leaves
}

# Take the leaf that reaches nearest to a point, and the nearest point of its sinks' box
# A new register then stands among that leaf's sinks, and each leaf takes
# two new registers at most: a leaf that took ten of them, or one whose wire
# was drawn out to a register beyond its sinks, broke the clock slew limit.
set leaf_loads {}
proc nearest_leaf {leaves point} {
  global leaf_loads
  lassign $point px py
  set best ""
  foreach net $leaves {
    if {[dict exists $leaf_loads [$net getName]] && [dict get $leaf_loads [$net getName]] >= 2} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [center_of [$iterm getInst]] x y
      lappend xs $x
      lappend ys $y
    }
    set x [expr {min(max($px, [tcl::mathfunc::min {*}$xs]), [tcl::mathfunc::max {*}$xs])}]
    set y [expr {min(max($py, [tcl::mathfunc::min {*}$ys]), [tcl::mathfunc::max {*}$ys])}]
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best eq "" || $distance < [lindex $best 1]} { set best [list $net $distance [list $x $y]] }
  }
  if {$best eq ""} { error "no clock leaf found" }
  lassign $best net distance place
  dict incr leaf_loads [$net getName]
  return [list $net $place]
}

# Existing logic that the change reads or gates
set c1_gate [lindex [lmap inst [$block getInsts] {
  if {[string match u_pipe.u_c1_gate* [$inst getName]] && [regexp {^ICG} [[$inst getMaster] getName]]} { set inst } else continue
}] 0]
if {$c1_gate eq ""} { error "no clock gate of the c1 event register" }
set ack_take [pin_net $c1_gate ENA]
set c1_leaves [leaf_nets_below [pin_net $c1_gate GCLK]]
set clk_leaves [leaf_nets_below [[$block findBTerm clk] getNet]]
puts "Event take net [$ack_take getName], [llength $c1_leaves] leaves of the c1 clock, [llength $clk_leaves] of clk"

set c1_point [center_of [find_inst {u_pipe.c1_timeout$_DFF_P_}]]
set c2_point [center_of [find_inst {u_pipe.c2_timeout$_DFF_P_}]]
set c4_valid [find_inst {u_pipe.u_scoreboard.c4_valid$_DFF_P_}]
set rel_req_valid [find_inst {u_pipe.u_scoreboard.rel_req_valid$_DFF_P_}]
# The scoreboard word holds una, three ranges of 40 bits, the range count
# and three flags below its generation.
set gen_word_lsb [expr {32 + 3 * 40 + 3 + 3}]
set word_gen {}
for {set bit 0} {$bit < 10} {incr bit} {
  lappend word_gen [find_inst [format {u_pipe.u_scoreboard.c3_word\[%d\]$_DFF_P_} [expr {$gen_word_lsb + $bit}]]]
}
set compare_point [mean_of [concat [lmap inst $word_gen { center_of $inst }] [list [center_of $c4_valid]]]]

# Scan flops, for the nearest scan enable
set scan_flops [lmap inst [$block getInsts] { if {[regexp {^SDFH} [[$inst getMaster] getName]]} { set inst } else continue }]

# Add a tag register, its data from a net, clocked from the nearest leaf, among that leaf's sinks
# Its scan enable is that of the nearest scan flop, and its scan input is stitched once every new register has its place.
set tag_flops {}
proc add_tag_flop {name point data leaves} {
  global flop_master tag_flops
  lassign [nearest_leaf $leaves $point] leaf place
  set inst [add_cell $flop_master $name $place]
  [$inst findITerm D] connect $data
  [$inst findITerm CLK] connect $leaf
  [$inst findITerm SE] connect [nearest_scan_enable $place]
  set output [add_net eco1_[string map {u_pipe. {} $_DFF_P_ {} $_SDFF_PP0_ {} \\[ _ \\] {}} $name]_n]
  [$inst findITerm QN] connect $output
  lappend tag_flops $inst
  return $output
}

# Invert a register's output into the next stage's data
proc add_inverter {name point input} {
  global inverter_master
  set inst [add_cell $inverter_master $name $point]
  set output [add_net ${name}_net]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $output
}

# Register names as synthesis gives them, with the brackets escaped as in the rest of the layout
# Synthesis reads the first check bit's AND as a synchronous clear.
set check_names [list {u_pipe.c1_tag_check$_SDFF_PP0_} {u_pipe.c2_tag_check$_DFF_P_} {u_pipe.c3_tag_check$_DFF_P_}]
proc register_name {stage bit} {
  format {u_pipe.c%d_tag_gen\[%d\]$_DFF_P_} $stage $bit
}

# Stage 1: the tag of an event taken at the port, on the event register's gated clock
# The check bit is the take itself and bit 10, so an Open inject or a replay carries it clear.
set check_data [add_net eco1_tag_check_data]
set check_and [add_cell $and_master eco1_tag_check_and $c1_point]
[$check_and findITerm A] connect $ack_take
[$check_and findITerm B] connect [[$block findBTerm ack_reserved\[10\]] getNet]
[$check_and findITerm Y] connect $check_data
set c1_check_n [add_tag_flop [lindex $check_names 0] $c1_point $check_data $clk_leaves]
set c1_gen_n {}
for {set bit 0} {$bit < 10} {incr bit} {
  set port_net [[$block findBTerm ack_reserved\[$bit\]] getNet]
  lappend c1_gen_n [add_tag_flop [register_name 1 $bit] $c1_point $port_net $c1_leaves]
}

# Stage 2 and 3: carried on clk, each register's output inverted into the next
set c3_point [mean_of [list $c2_point $compare_point]]
set c2_check_n [add_tag_flop [lindex $check_names 1] $c2_point [add_inverter eco1_tag_check_inv1 $c2_point $c1_check_n] $clk_leaves]
set c3_check_n [add_tag_flop [lindex $check_names 2] $c3_point [add_inverter eco1_tag_check_inv2 $c2_point $c2_check_n] $clk_leaves]
set c3_gen_n {}
for {set bit 0} {$bit < 10} {incr bit} {
  set c2_n [add_tag_flop [register_name 2 $bit] $c2_point [add_inverter eco1_tag_gen_inv1_$bit $c2_point [lindex $c1_gen_n $bit]] $clk_leaves]
  set point [center_of [lindex $word_gen $bit]]
  lappend c3_gen_n [add_tag_flop [register_name 3 $bit] $point [add_inverter eco1_tag_gen_inv2_$bit $c2_point $c2_n] $clk_leaves]
}

# Compare the tag with the stored generation
# Both registers hold their bits inverted at QN, so an XOR of the two outputs is a mismatch.
set mismatch {}
for {set bit 0} {$bit < 10} {incr bit} {
  set word_flop [lindex $word_gen $bit]
  set xor [add_cell $xor_master eco1_gen_xor_$bit [center_of $word_flop]]
  set output [add_net eco1_gen_mismatch_$bit]
  [$xor findITerm A] connect [pin_net $word_flop QN]
  [$xor findITerm B] connect [lindex $c3_gen_n $bit]
  [$xor findITerm Y] connect $output
  lappend mismatch $output
}
set any_mismatch {}
foreach half {0 1} {
  set or [add_cell $or_master eco1_gen_or_$half $compare_point]
  set output [add_net eco1_gen_differs_$half]
  foreach pin {A B C D E} net [lrange $mismatch [expr {5 * $half}] [expr {5 * $half + 4}]] {
    [$or findITerm $pin] connect $net
  }
  [$or findITerm Y] connect $output
  lappend any_mismatch $output
}

# Keep an event unless it is checked and its generation differs
set c3_check [add_inverter eco1_tag_check_inv3 $compare_point $c3_check_n]
set keep [add_net eco1_keep_event]
set oai [add_cell $oai_master eco1_keep_oai $compare_point]
[$oai findITerm A1] connect [lindex $any_mismatch 0]
[$oai findITerm A2] connect [lindex $any_mismatch 1]
[$oai findITerm B] connect $c3_check
[$oai findITerm Y] connect $keep

# Gate every valid that leaves U1: the event's own and the release request's
foreach flop [list $c4_valid $rel_req_valid] {
  set base [string map {u_pipe.u_scoreboard. {} $_DFF_P_ {}} [$flop getName]]
  set gate [add_cell $and_master eco1_gate_$base [center_of $flop]]
  set data [pin_net $flop D]
  set gated [add_net eco1_gated_$base]
  [$flop findITerm D] disconnect
  [$gate findITerm A] connect $data
  [$gate findITerm B] connect $keep
  [$gate findITerm Y] connect $gated
  [$flop findITerm D] connect $gated
}

# Connect the supplies of the new cells
global_connect

# Give the tag inputs their port buffers
buffer_missing_ports
puts "Added [llength $eco_cells] cells of the change"

# Legalize the new cells alone
legalize_new_cells

# Stitch the new registers into the clk chain whose neighbours lie nearest
# The registers go in pipeline order between two flops of that chain, and
# the chain's list for the shift check is written again.
set chains [chain_list $::env(ECO_START_DIR)/scan_chains.txt]
set tag_flops {}
foreach stage {1 2 3} {
  lappend tag_flops [find_inst [lindex $check_names [expr {$stage - 1}]]]
  for {set bit 0} {$bit < 10} {incr bit} {
    lappend tag_flops [find_inst [register_name $stage $bit]]
  }
}
set first_point [center_of [lindex $tag_flops 0]]
set last_point [center_of [lindex $tag_flops end]]
set best ""
dict for {index chain} $chains {
  if {[dict get $chain clock] ne "clk"} continue
  set members [dict get $chain members]
  for {set i 0} {$i < [llength $members] - 1} {incr i} {
    lassign [center_of [find_inst [lindex $members $i]]] ax ay
    lassign [center_of [find_inst [lindex $members [expr {$i + 1}]]]] bx by
    set cost [expr {abs($ax - [lindex $first_point 0]) + abs($ay - [lindex $first_point 1]) + abs($bx - [lindex $last_point 0]) + abs($by - [lindex $last_point 1])}]
    if {$best eq "" || $cost < [lindex $best 2]} { set best [list $index $i $cost] }
  }
}
lassign $best chain_index position
set members [dict get $chains $chain_index members]
set after [find_inst [lindex $members [expr {$position + 1}]]]
set scan_net [pin_net $after SI]
[$after findITerm SI] disconnect
foreach inst $tag_flops {
  [$inst findITerm SI] connect $scan_net
  set scan_net [pin_net $inst QN]
}
[$after findITerm SI] connect $scan_net
set members [linsert $members [expr {$position + 1}] {*}[lmap inst $tag_flops { $inst getName }]]
dict set chains $chain_index members $members
puts "Stitched [llength $tag_flops] registers into chain $chain_index after [lindex $members $position]"

write_chains $chains $result_dir/scan_chains.txt

# Route every net whose pins changed or moved again
reroute_touched $result_dir/eco1_1_edit_drc.rpt

# Report timing on new extraction
report_extracted $result_dir/eco1_1_edit.spef
report_checks -path_delay max -through [get_nets eco1_keep_event] -digits 1

# List the cells that the ECO added, for the repair stage and the picture
set channel [open $result_dir/eco1_1_edit_cells.txt w]
foreach inst [$block getInsts] {
  if {![dict exists $before_cells [$inst getName]] && ![regexp {^(FILL|DECAP|TAP)} [[$inst getMaster] getName]]} { puts $channel [$inst getName] }
}
close $channel

write_db $result_dir/eco1_1_edit.odb
