# ECO 2: completion overrun flag and new ID, made with the 1.2 spare cells

source flow/settings.tcl
source flow/late_settings.tcl
source $::env(LAYOUT_HOOKS)
source flow/eco1_steps.tcl
source scripts/spare_cover.tcl

read_corners eco2_start
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Note each cell's master and place and each net's pins
note_layout

# Keep the routing guides; fill and decap stay where they are
global_route -start_incremental

set gate_cover_limit 40.0
set long_span 100.0
set grid_pitch 10.0
set id_value 0x52545801

proc microns {value} {
  expr {$value / double($::dbu)}
}

proc origin_of {inst} {
  lassign [$inst getLocation] x y
  list [microns $x] [microns $y]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc driver_of {net} {
  set drivers [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }]
  if {[llength $drivers] != 1} { error "[$net getName] has [llength $drivers] drivers" }
  lindex $drivers 0
}

proc master_of {inst} {
  [$inst getMaster] getName
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
  }
  return $nets
}

proc find_register {pattern} {
  set found [lmap inst [[ord::get_db_block] getInsts] { if {[string match $pattern [$inst getName]]} { set inst } else continue }]
  if {[llength $found] != 1} { error "[llength $found] registers match $pattern" }
  lindex $found 0
}

# Nets of a buffer tree below a net, buffers alone, so all carry its value
proc buffer_tree {root} {
  set nets [list $root]
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^BUF} [master_of $inst]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} continue
      lappend nets $output
      lappend queue $output
    }
  }
  return $nets
}

# Net of a tree whose driver or a load lies nearest a point
proc nearest_tap {nets point} {
  set best ""
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set spot [origin_of [$iterm getInst]]
      if {$best eq "" || [distance $spot $point] < [lindex $best 1]} { set best [list $net [distance $spot $point]] }
    }
  }
  lindex $best 0
}

# Clock port and clock gates above a register's clock pin
proc clock_path {inst} {
  set net [[$inst findITerm CLK] getNet]
  set gates {}
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} break
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list [$bterm getName] $gates [[[$inst findITerm CLK] getNet] getName]] }
    }
    set driver [driver_of $net]
    set cell [$driver getInst]
    if {[regexp {^ICG} [master_of $cell]]} {
      lappend gates [$cell getName]
      set net [[$cell findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV)} [master_of $cell]]} {
      set net [[$cell findITerm A] getNet]
    } else {
      error "the clock of [$inst getName] passes [$cell getName], a [master_of $cell]"
    }
  }
  error "the clock of [$inst getName] reaches no port"
}

# Sources of the set term
# The set term is a completion offered to a full ring. The netlist has no
# net for the full ring alone: synthesis merged it into the append enable,
# whose gate ANDs the two not-full terms with the offered completion that the
# staging register can take. That gate is found from the completion's
# register and the two staging registers.
set valid_register [find_register u_pipe.u_append.cpl_app_valid*]
set valid_n_nets [buffer_tree [pin_net $valid_register QN]]
set staging_n_nets {}
foreach pattern {u_holdback.read_slot* u_holdback.stage_valid*} {
  set register [find_register $pattern]
  foreach iterm [[pin_net $register QN] getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^INV} [master_of $inst]]} { lappend staging_n_nets [[$inst findITerm Y] getNet] }
  }
}
set take_gate ""
foreach net $valid_n_nets {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^AO21} [master_of $inst]]} continue
    set inputs [dict values [input_nets $inst]]
    if {[llength [lmap net $inputs { if {$net in $staging_n_nets} { set net } else continue }]] == 2} { set take_gate $inst }
  }
}
if {$take_gate eq ""} { error "no gate takes the offered completion with both staging terms" }
set take_n [pin_net $take_gate Y]
set take_nets {}
foreach iterm [$take_n getITerms] {
  if {[regexp {^INV} [master_of [$iterm getInst]]]} { lappend take_nets [pin_net [$iterm getInst] Y] }
}
set not_full {}
foreach net $take_nets {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![regexp {^(OA21|OAI21)} [master_of $inst]] || [[$iterm getMTerm] getName] ne "B"} continue
    lappend not_full [lsort [list [[pin_net $inst A1] getName] [[pin_net $inst A2] getName]]]
  }
}
set not_full [lsort -unique $not_full]
if {[llength $not_full] != 1} { error "the append enable gates give [llength $not_full] pairs of not-full terms: $not_full" }
set not_full [lmap name [lindex $not_full 0] { $block findNet $name }]
puts "Set term: offered completion inverted on [join [lmap net $valid_n_nets { $net getName }] {, }],\
  not-full terms [join [lmap net $not_full { $net getName }] { and }] at the append enable [$take_gate getName]"

# Core reset tree, found from the ring's write-slot register, which the reset clears
set slot_register [find_register u_holdback.read_slot*]
set slot_gate [[driver_of [pin_net $slot_register D]] getInst]
set reset_n ""
dict for {pin net} [input_nets $slot_gate] {
  if {$net ne [pin_net $slot_register QN]} { set reset_n $net }
}
if {![regexp {^AND2} [master_of $slot_gate]] || $reset_n eq ""} {
  error "the write-slot register's next state is a [master_of $slot_gate], not the AND of its output and the reset"
}
while {[regexp {^BUF} [master_of [[driver_of $reset_n] getInst]]]} {
  set reset_n [pin_net [[driver_of $reset_n] getInst] A]
}
set reset_n_nets [buffer_tree $reset_n]
puts "Core reset, inverted: [llength $reset_n_nets] nets below [$reset_n getName]"

# APB read data bits 0 to 2, each an inverter of an AND-of-ORs gate before the port buffer
proc read_bit {bit} {
  set port [[ord::get_db_block] findBTerm "apb_prdata\[$bit\]"]
  set buffer [[driver_of [$port getNet]] getInst]
  set inverter [[driver_of [pin_net $buffer A]] getInst]
  if {![regexp {^INV} [master_of $inverter]]} { error "apb_prdata\[$bit\] comes from a [master_of $inverter], not an inverter" }
  set complement [pin_net $inverter A]
  set gate [[driver_of $complement] getInst]
  list $inverter $complement $gate
}

# ID select: the one input of these gates shared by exactly the bits that the ID sets
set shared ""
for {set bit 0} {$bit < 32} {incr bit} {
  set names [lmap net [dict values [input_nets [lindex [read_bit $bit] 2]]] { $net getName }]
  if {($id_value >> $bit) & 1} {
    set shared [expr {$shared eq "" ? $names : [lmap name $shared { if {$name in $names} { set name } else continue }]}]
  }
}
for {set bit 0} {$bit < 32} {incr bit} {
  if {($id_value >> $bit) & 1} continue
  set names [lmap net [dict values [input_nets [lindex [read_bit $bit] 2]]] { $net getName }]
  set shared [lmap name $shared { if {$name ni $names} { set name } else continue }]
}
if {[llength [lsort -unique $shared]] != 1} { error "no single ID select among the read data gates: $shared" }
set id_select_n [$block findNet [lindex $shared 0]]

# CMD select: the other terms ORed with the aborted bit in bit 1's gate
lassign [read_bit 1] bit1_inverter bit1_complement bit1_gate
set aborted_n [pin_net [find_register u_ctrl.u_regs.aborted*] QN]
if {![regexp {^OA[0-9]} [master_of $bit1_gate]]} { error "bit 1 comes from a [master_of $bit1_gate], not an AND of ORs" }
set group ""
dict for {pin net} [input_nets $bit1_gate] {
  if {$net eq $aborted_n} { set group [string index $pin 0] }
}
if {$group eq ""} { error "bit 1's gate does not read the aborted bit" }
set cmd_terms [lsort -unique [lmap {pin net} [input_nets $bit1_gate] {
  if {[string index $pin 0] eq $group && $net ne $aborted_n} { $net getName } else continue
}]]
set cmd_select_n ""
foreach iterm [[$block findNet [lindex $cmd_terms 0]] getITerms] {
  set inst [$iterm getInst]
  if {![regexp {^OR2} [master_of $inst]]} continue
  if {[lsort [lmap net [dict values [input_nets $inst]] { $net getName }]] eq $cmd_terms} { set cmd_select_n [pin_net $inst Y] }
}
if {$cmd_select_n eq ""} { error "no OR of the CMD select terms $cmd_terms" }
puts "Read data: ID select inverted on [$id_select_n getName], CMD select inverted on [$cmd_select_n getName]"

# Spare registers by clock, with the clock gates above each
set spare_registers {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_flop_(\d)$} [$inst getName] -> cluster index]} continue
  lassign [clock_path $inst] port gates leaf
  dict set spare_registers [$inst getName] [list $inst $port $gates $leaf [scan $cluster %d]]
}

# Gate clusters: whole clusters whose loss keeps the gate cover
# The cover is measured as the spare check measures it, from each placed
# standard cell to the farthest cell of its nearest whole set of gates.
set cover_points {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || ![$inst isPlaced]} continue
  lappend cover_points [list [$inst getName] {*}[origin_of $inst]]
}
set cluster_cells {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_((inv|buf|nand2|nor2|and2|or2|xor2|aoi22|oai21|ao22|tiehi|tielo)_\d)$} [$inst getName] -> number member]} {
    dict set cluster_cells [scan $number %d] $member $inst
  }
}
proc gate_sites {clusters skipped} {
  set sites {}
  dict for {number cells} $clusters {
    if {$number in $skipped} continue
    set points [lmap {member inst} $cells { if {[string match tie* $member]} continue; origin_of $inst }]
    lappend sites [list "cluster $number" {*}[corner_sums $points]]
  }
  return $sites
}
proc worst_cover {skipped} {
  global cover_points cluster_cells
  set worst 0
  foreach entry [nearest_sites $cover_points [gate_sites $cluster_cells $skipped]] {
    set worst [expr {max($worst, [lindex $entry 0])}]
  }
  return $worst
}
proc pick_cluster {point skipped {allowed {}}} {
  global cluster_cells gate_cover_limit
  set order {}
  dict for {number cells} $cluster_cells {
    if {$number in $skipped || ([llength $allowed] && $number ni $allowed)} continue
    set reach [tcl::mathfunc::max {*}[lmap inst [dict values $cells] { distance [origin_of $inst] $point }]]
    lappend order [list $number $reach]
  }
  foreach entry [lsort -real -index 1 $order] {
    lassign $entry number reach
    set cover [worst_cover [concat $skipped $number]]
    puts [format "Cluster %d: farthest cell %.2f um away, gate cover %.2f um without it" $number $reach $cover]
    if {$cover <= $gate_cover_limit} { return $number }
  }
  error "no cluster can be given up within the $gate_cover_limit um gate cover"
}

# Flag register and its gates from one cluster, nearest the append enable
# The register hangs on an ungated clk leaf. Its gates come from its own
# cluster, so that the held value's loop stays inside the cluster and only
# the set term's sources and the reset cross to it.
set flag_candidates {}
dict for {name entry} $spare_registers {
  lassign $entry inst port gates leaf cluster
  if {$port eq "clk" && ![llength $gates]} { dict lappend flag_candidates $cluster $inst }
}
if {![dict size $flag_candidates]} { error "no spare register hangs on an ungated clk leaf" }
set flag_cluster [pick_cluster [origin_of $take_gate] {} [dict keys $flag_candidates]]
set flag_register [lindex [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $flag_candidates $flag_cluster]] 0]
puts [format "Flag register: %s on %s, %.2f um from the append enable" [$flag_register getName] \
  [lindex [dict get $spare_registers [$flag_register getName]] 3] [distance [origin_of $flag_register] [origin_of $take_gate]]]

# Synchronizer: a pclk pair on an ungated leaf, in chain order, the first not last in the chain
set chains [chain_list $::env(ECO_START_DIR)/scan_chains.txt]
set pairs {}
dict for {index chain} $chains {
  if {[dict get $chain clock] ne "pclk"} continue
  set members [dict get $chain members]
  for {set position 0} {$position < [llength $members] - 2} {incr position} {
    set first [lindex $members $position]
    set second [lindex $members [expr {$position + 1}]]
    if {![dict exists $spare_registers $first] || ![dict exists $spare_registers $second]} continue
    if {[lindex [dict get $spare_registers $first] 4] != [lindex [dict get $spare_registers $second] 4]} continue
    set ungated 1
    foreach name [list $first $second] {
      lassign [dict get $spare_registers $name] inst port gates
      if {$port ne "pclk" || [llength $gates]} { set ungated 0 }
    }
    if {$ungated} { lappend pairs [list $first $second] }
  }
}
if {![llength $pairs]} { error "no pclk spare pair hangs on an ungated leaf" }
set best ""
foreach pair $pairs {
  set reach [distance [origin_of [$block findInst [lindex $pair 0]]] [origin_of $flag_register]]
  if {$best eq "" || $reach < [lindex $best 1]} { set best [list $pair $reach] }
}
lassign [lindex $best 0] first_name second_name
set sync_first [$block findInst $first_name]
set sync_second [$block findInst $second_name]
puts [format "Synchronizer: %s then %s on %s, %.2f um from the flag register" $first_name $second_name \
  [lindex [dict get $spare_registers $first_name] 3] [lindex $best 1]]

# Stop if a clock gate is above any register that the change uses
foreach inst [list $flag_register $sync_first $sync_second] {
  lassign [clock_path $inst] port gates leaf
  if {[llength $gates]} { error "[$inst getName] hangs on $leaf below the clock gates $gates" }
  puts "Leaf of [$inst getName]: $leaf, from port $port through buffers alone"
}

lassign [read_bit 0] bit0_inverter bit0_complement bit0_gate
set read_cluster [pick_cluster [origin_of $bit0_gate] [list $flag_cluster]]
proc spare {cluster member} {
  set inst [[ord::get_db_block] findInst [format spare_%02d_%s $cluster $member]]
  if {$inst eq "NULL"} { error "no spare $member in cluster $cluster" }
  return $inst
}

# Connect a used spare's pins, cutting each from its tie net first
set used {}
set new_nets {}
proc wire {inst connections} {
  global used new_nets
  dict set used [$inst getName] 1
  $inst setDoNotTouch 0
  foreach {pin net} $connections {
    if {![string match *_flop_* [$inst getName]] || $pin eq "D"} {
      set iterm [$inst findITerm $pin]
      if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
      $iterm connect $net
    }
  }
}
proc new_net {name} {
  global new_nets
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} { error "net $name exists already" }
  lappend new_nets $name
  return $net
}

# Flag next state: reset low, else set or held
# D = reset_n AND NOT(NOT flag AND (offered_n OR NOT full)), with the
# register's inverted output as the held value.
set flag_point [origin_of $flag_register]
set full_n [new_net eco2_full_n]
set flag_kept [new_net eco2_overrun_kept]
set flag_next [new_net eco2_overrun_next]
set flag_n [pin_net $flag_register QN]
wire [spare $flag_cluster or2_0] [list A [lindex $not_full 0] B [lindex $not_full 1] Y $full_n]
wire [spare $flag_cluster oai21_0] [list A1 [nearest_tap $valid_n_nets $flag_point] A2 $full_n B $flag_n Y $flag_kept]
wire [spare $flag_cluster and2_0] [list A [nearest_tap $reset_n_nets $flag_point] B $flag_kept Y $flag_next]
wire $flag_register [list D $flag_next]

# Two stages on pclk: the first takes the inverted flag, the second the first's output
# Both outputs keep their scan links; the second stage is the first's scan successor.
wire $sync_first [list D $flag_n]
wire $sync_second [list D [pin_net $sync_first QN]]

# The second stage's output to the read data gates, through spare buffers
# The wire runs about 130 um, from the middle of the die to its north edge,
# and driven from one end by a spare register or buffer it reaches 122 to
# 214 ps of transition against the 120 ps limit. A first buffer comes from
# the used gate cluster nearest the register, and a second splits the rest of
# the wire. The second comes from a used cluster or one whose loss keeps the
# gate cover, if one leaves no part as long as the long wire span; otherwise
# from the cluster that makes the longer part shortest, since the slew limit
# is the specification's, and the gate cover left is reported.
set seen_point [origin_of $sync_second]
set read_point [origin_of [spare $read_cluster oai21_0]]
set first_cluster [lindex [lsort -real -index 1 [lmap number [list $flag_cluster $read_cluster] {
  list $number [distance [origin_of [spare $number buf_0]] $seen_point]
}]] 0 0]
set first_point [origin_of [spare $first_cluster buf_0]]
set kept ""
set any ""
dict for {number cells} $cluster_cells {
  set spot [origin_of [spare $number buf_1]]
  set reach [expr {max([distance $first_point $spot], [distance $spot $read_point])}]
  if {$any eq "" || $reach < [lindex $any 1]} { set any [list $number $reach] }
  if {$reach >= $long_span || ($kept ne "" && $reach >= [lindex $kept 1])} continue
  if {$number in [list $flag_cluster $read_cluster] || [worst_cover [list $flag_cluster $read_cluster $number]] <= $gate_cover_limit} {
    set kept [list $number $reach]
  }
}
lassign [expr {$kept ne "" ? $kept : $any}] second_cluster second_reach
set used_clusters [lsort -integer -unique [list $flag_cluster $read_cluster $second_cluster]]
puts [format "Second stage's buffers: cluster %d, then cluster %d, longer part %.1f um, %s; gate cover %.2f um without clusters %s" \
  $first_cluster $second_cluster $second_reach \
  [expr {$kept ne "" ? "within the gate cover" : "beyond the gate cover, since no cluster within it splits the wire"}] \
  [worst_cover $used_clusters] [join $used_clusters {, }]]
set seen_first [new_net eco2_overrun_seen_buffered]
set seen_n [new_net eco2_overrun_seen_n]
wire [spare $first_cluster buf_0] [list A [pin_net $sync_second QN] Y $seen_first]
wire [spare $second_cluster buf_1] [list A $seen_first Y $seen_n]

# ID bit 0 cleared: the bit's complement ORed with the ID select
# A spare gate does this rather than a tie on the bit's gate, so that the
# tie cells keep tying spare inputs alone.
set bit0_read [new_net eco2_read_bit0]
set bit0_gated [new_net eco2_read_bit0_n]
wire [spare $read_cluster inv_1] [list A $bit0_complement Y $bit0_read]
wire [spare $read_cluster nand2_0] [list A $bit0_read B $id_select_n Y $bit0_gated]
[$bit0_inverter findITerm A] disconnect
[$bit0_inverter findITerm A] connect $bit0_gated

# ID bit 1 set: the ID select ANDed into the bit's complement
set bit1_gated [new_net eco2_read_bit1_n]
wire [spare $read_cluster and2_0] [list A $bit1_complement B $id_select_n Y $bit1_gated]
[$bit1_inverter findITerm A] disconnect
[$bit1_inverter findITerm A] connect $bit1_gated

# Bit 2 takes the overrun bit on a CMD read
lassign [read_bit 2] bit2_inverter bit2_complement bit2_gate
set bit2_read [new_net eco2_read_bit2]
set bit2_gated [new_net eco2_read_bit2_n]
wire [spare $read_cluster oai21_0] [list A1 $cmd_select_n A2 $seen_n B $bit2_complement Y $bit2_read]
wire [spare $read_cluster inv_0] [list A $bit2_read Y $bit2_gated]
[$bit2_inverter findITerm A] disconnect
[$bit2_inverter findITerm A] connect $bit2_gated

puts "Used [dict size $used] spare cells: [join [lsort [dict keys $used]] {, }]"
puts "Gates from clusters [join $used_clusters {, }]; [llength $new_nets] new nets"
set channel [open $result_dir/eco2_used.txt w]
puts $channel [join [lsort [dict keys $used]] \n]
close $channel

# Note the RTL register that each used spare register holds, for the proofs and the integration notes
set channel [open $result_dir/eco2_registers.txt w]
puts $channel "[$flag_register getName] u_holdback.overrun"
puts $channel "[$sync_first getName] u_ctrl.u_regs.overrun_meta_n"
puts $channel "[$sync_second getName] u_ctrl.u_regs.overrun_seen"
close $channel

# Keep the 1.2 scan chains and spare cluster files beside the layout for the checks
foreach file {scan_chains.txt spares_regions.txt spares_clusters.txt} {
  file copy -force $::env(ECO_START_DIR)/$file $result_dir/$file
}

# Hold the long nets that spares drive to M5 to M7
# A spare register or gate drives a wire of 100 um or more to the far
# cluster beyond the slew limit on M2 to M4, whose resistance per micron is
# two to four times that of M5 to M7.
set long_nets {}
foreach name [dict keys $used] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [string match spare_* [$net getName]] && ![string match spare_*_scan_* [$net getName]]} continue
    set points [lmap pin [$net getITerms] { origin_of [$pin getInst] }]
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$span >= $long_span} {
      lappend long_nets $net
      puts [format "Long net %s from %s spans %.1f um" [$net getName] $name $span]
    }
  }
}
if {[llength $long_nets]} { hold_net_layers $long_nets M5-M7 }

# Write the edited netlist for an early proof, then route the touched nets
write_verilog -remove_cells [concat $fill_cells $tap_master] $result_dir/eco2_1_edit.v
reroute_touched $result_dir/eco2_1_edit_drc.rpt
report_extracted $result_dir/eco2_1_edit.spef
write_db $result_dir/eco2_1_edit.odb
