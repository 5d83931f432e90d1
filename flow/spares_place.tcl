# Spare cells placed by cover on a routed layout

source flow/settings.tcl
source flow/late_settings.tcl
source $::env(LAYOUT_HOOKS)
source flow/eco1_steps.tcl

read_corners spares_start
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Note each cell's master and place and each net's pins
note_layout

# Free the fill's sites and keep the routing guides
remove_fillers
global_route -start_incremental

# Cluster contents, LVT but for the design's scan flop
# Gates whose inputs are ANDed are tied high and the rest low, so that both
# tie cells drive loads and every output sits at a known level.
set gate_kinds {
  inv   INVx1_ASAP7_75t_L   2 low
  buf   BUFx2_ASAP7_75t_L   2 low
  nand2 NAND2x1_ASAP7_75t_L 2 high
  nor2  NOR2x1_ASAP7_75t_L  2 low
  and2  AND2x2_ASAP7_75t_L  1 high
  or2   OR2x2_ASAP7_75t_L   1 low
  xor2  XOR2x1_ASAP7_75t_L  1 low
  aoi22 AOI22x1_ASAP7_75t_L 1 high
  oai21 OAI21x1_ASAP7_75t_L 1 low
  ao22  AO22x1_ASAP7_75t_L  1 low
}
set flop_master SDFHx1_ASAP7_75t_L
set tie_high_master TIEHIx1_ASAP7_75t_L
set tie_low_master TIELOx1_ASAP7_75t_L

# Cover distances, Manhattan between cell origins
# Clusters are planned closer than the rule, since their cells spread over a
# few rows and sites around the cluster point.
set gate_cover 40.0
set flop_cover 60.0
set plan_slack 7.0
set leaf_reach 5.0
set sinks_per_leaf 2
if {![info exists longest_chain]} { set longest_chain 1374 }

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

# Floorplan regions from the macros
# The north-centre region is the box of the options macro and the pclk
# registers, so that the registers in it are those of the APB side.
proc macro_boxes {pattern} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match $pattern [$inst getName]]} continue
    set box [$inst getBBox]
    lappend boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }
  if {![llength $boxes]} { error "no macro matches $pattern" }
  return $boxes
}

proc box_edge {boxes index function} {
  tcl::mathfunc::$function {*}[lmap box $boxes { lindex $box $index }]
}

set bank_boxes [macro_boxes u_pipe.u_lookup.g_bank*]
set table_boxes [concat [macro_boxes u_pipe.u_scoreboard.*] [macro_boxes u_pipe.u_lookup.u_coarse*]]
set staging_boxes [macro_boxes u_framer.*]
set ring_boxes [macro_boxes u_holdback.*]
set options_boxes [macro_boxes u_ctrl.*]

# Registers of each clock, found through buffers, inverters and clock gates
proc clock_sinks {port} {
  set block [ord::get_db_block]
  set queue [list [[$block findBTerm $port] getNet]]
  set sinks {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set output [clock_output_of $iterm]
      if {$output ne ""} {
        if {[$output getNet] ne "NULL"} { lappend queue [$output getNet] }
      } elseif {[regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
        lappend sinks [$iterm getInst]
      }
    }
  }
  return $sinks
}
set pclk_sinks [clock_sinks pclk]
set pclk_points [lmap inst $pclk_sinks { origin_of $inst }]
set north_centre [list \
  [tcl::mathfunc::min [box_edge $options_boxes 0 min] {*}[lmap point $pclk_points { lindex $point 0 }]] \
  [tcl::mathfunc::min [box_edge $options_boxes 1 min] {*}[lmap point $pclk_points { lindex $point 1 }]] \
  [tcl::mathfunc::max [box_edge $options_boxes 2 max] {*}[lmap point $pclk_points { lindex $point 0 }]] \
  [microns [[$block getDieArea] yMax]]]

set west_edge [box_edge [concat $bank_boxes $table_boxes] 0 min]
set banks_top [box_edge $bank_boxes 3 max]
set staging_west [box_edge $staging_boxes 0 min]
set ring_bottom [box_edge $ring_boxes 1 min]
set regions {west_strip north_west south_centre north_east south_east north_centre}
set channel [open $result_dir/spares_regions.txt w]
puts $channel "# region bounds in um, as region_of in the spare stage reads them"
puts $channel "west_edge $west_edge\nbanks_top $banks_top\nstaging_west $staging_west\nring_bottom $ring_bottom\nnorth_centre $north_centre"
close $channel
puts [format "Regions: west strip below x %.2f, banks' top y %.2f, staging west x %.2f, rings' bottom y %.2f, north-centre %s" \
  $west_edge $banks_top $staging_west $ring_bottom [lmap value $north_centre { format %.2f $value }]]

proc region_of {point} {
  global west_edge banks_top staging_west ring_bottom north_centre
  lassign $point x y
  lassign $north_centre nx1 ny1 nx2 ny2
  if {$x < $west_edge} { return west_strip }
  if {$x >= $nx1 && $x <= $nx2 && $y >= $ny1} { return north_centre }
  if {$x < $staging_west && $y < $banks_top} { return south_centre }
  if {$x < $nx1 && $y >= $banks_top} { return north_west }
  if {$x >= $staging_west && $y < $ring_bottom} { return south_east }
  return north_east
}

# Standard cells to cover: every placed cell but macros, taps and fill
# Registers are covered by spare registers of their own clock.
set cover_points {}
set flop_points [dict create clk {} pclk {}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} continue
  set point [origin_of $inst]
  lappend cover_points $point
  if {[regexp {^(SDF|DFF)} [$master getName]]} {
    dict lappend flop_points [expr {$inst in $pclk_sinks ? "pclk" : "clk"}] $point
  }
}
puts "[llength $cover_points] standard cells to cover, [llength [dict get $flop_points clk]] clk and [llength [dict get $flop_points pclk]] pclk registers"

# Start each region's cover at the cell nearest the centre of its cells
set cluster_points {}
foreach region $regions {
  set points [lmap point $cover_points { if {[region_of $point] eq $region} { set point } else continue }]
  if {![llength $points]} { error "no cells in region $region" }
  set mean [list [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}] \
                 [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]]
  set best ""
  foreach point $points {
    set d [distance $point $mean]
    if {$best eq "" || $d < [lindex $best 1]} { set best [list $point $d] }
  }
  lappend cluster_points [lindex $best 0]
  puts [format "Region %s: %d cells, first cluster at (%.2f, %.2f)" $region [llength $points] {*}[lindex $best 0]]
}

# Add a cluster at the worst-covered point until every point is within reach
# Each point keeps its distance to the nearest cluster, updated as clusters come.
proc cover_with {points clusters reach} {
  set nearest [lmap point $points { expr {1e9} }]
  set added {}
  set todo $clusters
  while {1} {
    foreach cluster $todo {
      lassign $cluster cx cy
      set index 0
      foreach point $points {
        lassign $point x y
        set d [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$d < [lindex $nearest $index]} { lset nearest $index $d }
        incr index
      }
    }
    set worst [tcl::mathfunc::max {*}$nearest]
    if {$worst <= $reach} break
    set point [lindex $points [lsearch -exact -real $nearest $worst]]
    lappend added $point
    set todo [list $point]
  }
  return $added
}
set cluster_points [concat $cluster_points [cover_with $cover_points $cluster_points [expr {$gate_cover - $plan_slack}]]]
puts "[llength $cluster_points] clusters planned for the gate cover"

# Clock leaves of each clock, and whether a clock gate stands above them
# A leaf that a clock gate drives directly is left out: its few sinks hang on
# a weak output, and in the trial round two spare registers on such a leaf
# of three sinks delayed its clock enough to take 8 ps from the hold of a
# scan link into it.
proc clock_leaves {port} {
  set block [ord::get_db_block]
  set queue [list [list [[$block findBTerm $port] getNet] 0]]
  set leaves {}
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net gated
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set output [clock_output_of $iterm]
      if {$output ne ""} {
        if {[$output getNet] ne "NULL"} { lappend queue [list [$output getNet] [expr {$gated || [regexp {^ICG} [[$inst getMaster] getName]]}]] }
      } elseif {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        lappend sinks [origin_of $inst]
      }
    }
    set driver [lindex [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} { $iterm getInst } else continue }] 0]
    if {[llength $sinks] && $driver ne "" && ![regexp {^ICG} [[$driver getMaster] getName]]} { lappend leaves [list $net $port $gated $sinks] }
  }
  return $leaves
}
set leaves [concat [clock_leaves clk] [clock_leaves pclk]]
set ungated [llength [lmap leaf $leaves { if {![lindex $leaf 2]} { set leaf } else continue }]]
puts "[llength $leaves] clock leaves driven by a buffer, $ungated of them with no clock gate above"

# Sinks added to each leaf after the tree was built
# On the 1.x layouts these are ECO 1's tag registers, hung on their leaves by
# hand. A layout whose tree was built with every register names none.
if {![info exists added_sink_pattern]} { set added_sink_pattern u_pipe.c?_tag_* }
set leaf_added {}
if {$added_sink_pattern ne ""} {
  foreach inst [$block getInsts] {
    if {![string match $added_sink_pattern [$inst getName]]} continue
    dict incr leaf_added [[pin_net $inst CLK] getName]
  }
  puts "ECO 1 hung its registers on [dict size $leaf_added] leaves"
} else {
  puts "No sinks were added to the leaves after the tree was built"
}

# Find a leaf for a cluster's two registers, among sinks within reach of its point
# An ungated leaf is taken first. A cluster in the north-centre region takes
# a pclk leaf and any other a clk leaf, so that no chain mixes clocks.
# Where pclk spares must be ungated, a gated pclk leaf is never taken: the
# APB register gates stay shut while a command is busy, so a register there
# cannot serve a fix.
if {![info exists pclk_spares_ungated]} { set pclk_spares_ungated 0 }

# A layout may let each ungated pclk leaf take more spare registers than a clk leaf
if {![info exists pclk_sinks_per_leaf]} { set pclk_sinks_per_leaf $sinks_per_leaf }

proc leaf_has_room {leaf} {
  global leaf_added sinks_per_leaf pclk_sinks_per_leaf pclk_spares_ungated
  lassign $leaf net port gated sinks
  if {$port eq "pclk" && $gated && $pclk_spares_ungated} { return 0 }
  set limit [expr {$port eq "pclk" ? $pclk_sinks_per_leaf : $sinks_per_leaf}]
  set name [$net getName]
  expr {![dict exists $leaf_added $name] || [dict get $leaf_added $name] + 2 <= $limit}
}

proc leaf_for {point {clock ""}} {
  global leaves leaf_added leaf_reach
  if {$clock eq ""} { set clock [expr {[region_of $point] eq "north_centre" ? "pclk" : "clk"}] }
  set best ""
  foreach leaf $leaves {
    lassign $leaf net port gated sinks
    if {$port ne $clock || ![leaf_has_room $leaf]} continue
    set near [tcl::mathfunc::min {*}[lmap sink $sinks { distance $sink $point }]]
    if {$near > $leaf_reach} continue
    set cost [list $gated $near]
    if {$best eq "" || [lindex $cost 0] < [lindex $best 1 0] || ([lindex $cost 0] == [lindex $best 1 0] && $near < [lindex $best 1 1])} {
      set best [list $leaf $cost]
    }
  }
  if {$best eq ""} { return "" }
  set leaf [lindex $best 0]
  dict incr leaf_added [[lindex $leaf 0] getName] 2
  return $leaf
}

# Give registers to the clusters that lie beside a leaf's sinks
set cluster_leaves {}
foreach point $cluster_points {
  lappend cluster_leaves [leaf_for $point]
}

# Find the sink nearest a point among the leaves of a clock that have room
proc nearest_free_sink {point clock} {
  global leaves
  set best ""
  foreach leaf $leaves {
    lassign $leaf net port gated sinks
    if {$port ne $clock || ![leaf_has_room $leaf]} continue
    foreach sink $sinks {
      set d [distance $sink $point]
      if {$best eq "" || $d < [lindex $best 1]} { set best [list $sink $d] }
    }
  }
  if {$best eq ""} { error "no $clock leaf has room for spare registers" }
  lindex $best 0
}

# Add clusters with registers where a register is beyond the registers' cover
# Such a cluster starts at the worst-covered register, which is a leaf's sink,
# and takes that register's clock. Where that register's leaf cannot take
# spares (a clock gate drives it, or it is a gated pclk leaf), a layout that
# allows it starts the cluster at the nearest sink of a leaf that can.
if {![info exists cover_at_free_sink]} { set cover_at_free_sink 0 }
foreach clock {clk pclk} {
  while {1} {
    set flop_clusters [lmap point $cluster_points leaf $cluster_leaves { if {$leaf ne "" && [lindex $leaf 1] eq $clock} { set point } else continue }]
    set added [cover_with [dict get $flop_points $clock] $flop_clusters [expr {$flop_cover - $plan_slack}]]
    if {![llength $added]} break
    set point [lindex $added 0]
    set leaf [leaf_for $point $clock]
    if {$leaf eq "" && $cover_at_free_sink} {
      set register $point
      set point [nearest_free_sink $register $clock]
      set leaf [leaf_for $point $clock]
      puts [format "No %s leaf with room beside the register at (%.2f, %.2f), so its cluster starts at the sink at (%.2f, %.2f), %.2f um away" \
        $clock {*}$register {*}$point [distance $register $point]]
    }
    if {$leaf eq ""} { error [format "no $clock leaf with room within %.1f um of the register at (%.2f, %.2f)" $leaf_reach {*}$point] }
    lappend cluster_points $point
    lappend cluster_leaves $leaf
  }
}
set with_flops [lmap leaf $cluster_leaves { if {$leaf ne ""} { set leaf } else continue }]
set gated_flops [lmap leaf $with_flops { if {[lindex $leaf 2]} { set leaf } else continue }]
puts "[llength $cluster_points] clusters planned, [llength $with_flops] with registers, [llength $gated_flops] of them on a gated leaf"

# Create a cluster's cells around its point, for the legalizer to take to free sites
# Cells start on a small grid of sites and rows about the point, so that the
# legalizer moves each one a short way.
set cluster_cells {}
proc add_cell {master name point} {
  set db_master [[ord::get_db] findMaster $master]
  if {$db_master eq "NULL"} { error "no master $master" }
  set inst [odb::dbInst_create [ord::get_db_block] $db_master $name]
  if {$inst eq "NULL"} { error "cell $name exists already" }
  $inst setLocation [expr {round([lindex $point 0] * $::dbu)}] [expr {round([lindex $point 1] * $::dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc add_cluster {number point leaf} {
  global gate_kinds flop_master tie_high_master tie_low_master row_height
  set cells {}
  set kinds [list tiehi $tie_high_master 1 - tielo $tie_low_master 1 - {*}$gate_kinds]
  if {$leaf ne ""} { lappend kinds flop $flop_master 2 low }
  set slot 0
  foreach {kind master count tie} $kinds {
    for {set index 0} {$index < $count} {incr index} {
      set offset [list [expr {($slot % 4 - 1.5) * 1.0}] [expr {($slot / 4 - 2) * $row_height}]]
      set name [format spare_%02d_%s_%d $number $kind $index]
      lappend cells [add_cell $master $name [list [expr {[lindex $point 0] + [lindex $offset 0]}] [expr {[lindex $point 1] + [lindex $offset 1]}]]]
      incr slot
    }
  }
  return $cells
}

proc cluster_name {number kind index} {
  format spare_%02d_%s_%d $number $kind $index
}

# Largest distance from a point to a cluster's gates, by the four corner sums
proc gate_reach {number} {
  global gate_kinds
  set sums {1e9 1e9 1e9 1e9}
  foreach {kind master count tie} $gate_kinds {
    for {set index 0} {$index < $count} {incr index} {
      set inst [[ord::get_db_block] findInst [cluster_name $number $kind $index]]
      if {$inst eq "NULL"} { error "cluster $number has no $kind $index" }
      lassign [origin_of $inst] x y
      set corner 0
      foreach sx {1 -1} {
        foreach sy {1 -1} {
          lset sums $corner [expr {min([lindex $sums $corner], $sx * $x + $sy * $y)}]
          incr corner
        }
      }
    }
  }
  return $sums
}

# Measure each point's distance to the nearest whole set of spare gates
proc worst_gate_cover {points clusters} {
  set reaches [lmap number $clusters { gate_reach $number }]
  set worst {0 {}}
  foreach point $points {
    lassign $point x y
    set nearest 1e9
    foreach sums $reaches {
      lassign $sums pp pm mp mm
      set d [expr {max($x + $y - $pp, $x - $y - $pm, -$x + $y - $mp, -$x - $y - $mm)}]
      if {$d < $nearest} { set nearest $d }
    }
    if {$nearest > [lindex $worst 0]} { set worst [list $nearest $point] }
  }
  return $worst
}

# Place the clusters and legalize, then add clusters where the placed gates miss the cover
set placed 0
for {set round 1} {1} {incr round} {
  for {set number [expr {$placed + 1}]} {$number <= [llength $cluster_points]} {incr number} {
    lappend cluster_cells {*}[add_cluster $number [lindex $cluster_points [expr {$number - 1}]] [lindex $cluster_leaves [expr {$number - 1}]]]
  }
  set placed [llength $cluster_points]
  legalize_new_cells
  lassign [worst_gate_cover $cover_points [lsort -integer [lmap point $cluster_points { incr count }]]] worst point
  unset -nocomplain count
  puts [format "Round %d: %d clusters, worst gate cover %.2f um at (%.2f, %.2f)" $round $placed $worst {*}$point]
  if {$worst <= $gate_cover} break
  if {$round == 5} { error "the gate cover is still missed after $round rounds" }
  lappend cluster_points $point
  lappend cluster_leaves [leaf_for $point]
}

# Tie every input of the spare gates and the registers' data to the cluster's tie cells
# The second register's data is tied high. On a gated leaf each register
# holds its state until the gate enables it, so two registers with the same
# data would be clones from free start states, and the sign-off command's
# equivalence check left the second of 31 such pairs undecided.
proc add_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} { error "net $name exists already" }
  return $net
}

set cluster_count [llength $cluster_points]
for {set number 1} {$number <= $cluster_count} {incr number} {
  set tie_nets [dict create \
    high [add_net [format spare_%02d_high $number]] \
    low [add_net [format spare_%02d_low $number]]]
  [[find_inst [cluster_name $number tiehi 0]] findITerm H] connect [dict get $tie_nets high]
  [[find_inst [cluster_name $number tielo 0]] findITerm L] connect [dict get $tie_nets low]
  foreach {kind master count tie} $gate_kinds {
    for {set index 0} {$index < $count} {incr index} {
      foreach iterm [[find_inst [cluster_name $number $kind $index]] getITerms] {
        if {[$iterm isInputSignal]} { $iterm connect [dict get $tie_nets $tie] }
      }
    }
  }
  if {[lindex $cluster_leaves [expr {$number - 1}]] eq ""} continue
  [[find_inst [cluster_name $number flop 0]] findITerm D] connect [dict get $tie_nets low]
  [[find_inst [cluster_name $number flop 1]] findITerm D] connect [dict get $tie_nets high]
}

# Hang the registers on their leaves, with the scan enable of the nearest scan flop
set scan_flops [lmap inst [$block getInsts] {
  if {[regexp {^SDFH} [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} { set inst } else continue
}]
set leaf_reaches {}
for {set number 1} {$number <= $cluster_count} {incr number} {
  set leaf [lindex $cluster_leaves [expr {$number - 1}]]
  if {$leaf eq ""} continue
  lassign $leaf net port gated sinks
  foreach index {0 1} {
    set flop [find_inst [cluster_name $number flop $index]]
    [$flop findITerm CLK] connect $net
    [$flop findITerm SE] connect [nearest_scan_enable [center_of $flop]]
    set point [origin_of $flop]
    lappend leaf_reaches [tcl::mathfunc::min {*}[lmap sink $sinks { distance $sink $point }]]
  }
}
puts [format "Spare registers lie %.2f um from their leaf's nearest sink at most" [tcl::mathfunc::max {*}$leaf_reaches]]

# Stitch each cluster's two registers next to each other into a chain of its clock
# The link that costs the least wire is taken, with every flop that a chain
# is longer than the shortest one counted as 4 um, so that the shorter chains
# fill first. No chain grows beyond 1,374 flops, the longest chain of 1.1,
# unless a layout names another length.
set chains [chain_list $::env(ECO_START_DIR)/scan_chains.txt]
set successors {}
for {set number 1} {$number <= $cluster_count} {incr number} {
  set leaf [lindex $cluster_leaves [expr {$number - 1}]]
  if {$leaf eq ""} continue
  set clock [lindex $leaf 1]
  set first [find_inst [cluster_name $number flop 0]]
  set second [find_inst [cluster_name $number flop 1]]
  set first_point [origin_of $first]
  set second_point [origin_of $second]
  set lengths [lmap {index chain} $chains { if {[dict get $chain clock] eq $clock} { llength [dict get $chain members] } else continue }]
  set shortest [tcl::mathfunc::min {*}$lengths]
  set best ""
  dict for {index chain} $chains {
    if {[dict get $chain clock] ne $clock} continue
    set members [dict get $chain members]
    if {[llength $members] + 2 > $longest_chain} continue
    set penalty [expr {4.0 * ([llength $members] - $shortest)}]
    set previous [origin_of [find_inst [lindex $members 0]]]
    for {set i 0} {$i < [llength $members] - 1} {incr i} {
      set next [origin_of [find_inst [lindex $members [expr {$i + 1}]]]]
      set cost [expr {[distance $previous $first_point] + [distance $second_point $next] - [distance $previous $next] + $penalty}]
      if {$best eq "" || $cost < [lindex $best 2]} { set best [list $index $i $cost] }
      set previous $next
    }
  }
  if {$best eq ""} { error "no $clock chain has room for the registers of cluster $number" }
  lassign $best index position
  set members [dict get $chains $index members]
  set after [find_inst [lindex $members [expr {$position + 1}]]]
  set scan_net [pin_net $after SI]
  [$after findITerm SI] disconnect
  [$first findITerm SI] connect $scan_net
  set link [add_net [format spare_%02d_scan_0 $number]]
  [$first findITerm QN] connect $link
  [$second findITerm SI] connect $link
  set link [add_net [format spare_%02d_scan_1 $number]]
  [$second findITerm QN] connect $link
  [$after findITerm SI] connect $link
  dict set chains $index members [linsert $members [expr {$position + 1}] [$first getName] [$second getName]]
  lappend successors [$after getName]
  puts [format "Cluster %d: registers on %s leaf %s, stitched into chain %d before %s" $number $clock [[lindex $leaf 0] getName] $index [$after getName]]
}
write_chains $chains $result_dir/scan_chains.txt
dict for {index chain} $chains {
  puts "Chain $index ([dict get $chain clock]): [llength [dict get $chain members]] flops"
}

# Connect the supplies of the new cells
global_connect

# Measure the registers' cover on the placed cells, clock by clock
foreach clock {clk pclk} {
  set spare_points {}
  for {set number 1} {$number <= $cluster_count} {incr number} {
    set leaf [lindex $cluster_leaves [expr {$number - 1}]]
    if {$leaf eq "" || [lindex $leaf 1] ne $clock} continue
    foreach index {0 1} { lappend spare_points [origin_of [find_inst [cluster_name $number flop $index]]] }
  }
  set worst_flop 0
  foreach point [dict get $flop_points $clock] {
    set nearest [tcl::mathfunc::min {*}[lmap spare $spare_points { distance $spare $point }]]
    if {$nearest > $worst_flop} { set worst_flop $nearest }
  }
  puts [format "Worst %s register cover %.2f um, by %d spare registers" $clock $worst_flop [llength $spare_points]]
  if {$worst_flop > $flop_cover} { error "a $clock register is beyond the spare registers' cover" }
}

# Route every net whose pins changed or moved again
reroute_touched $result_dir/spares_1_place_drc.rpt

# Report timing on new extraction
report_extracted $result_dir/spares_1_place.spef

# List the clusters, the spare cells and the start flops whose scan input moved
set channel [open $result_dir/spares_clusters.txt w]
puts $channel "# cluster region x_um y_um cells registers_clock registers_leaf"
for {set number 1} {$number <= $cluster_count} {incr number} {
  set point [lindex $cluster_points [expr {$number - 1}]]
  set leaf [lindex $cluster_leaves [expr {$number - 1}]]
  set cells [llength [lmap inst $cluster_cells { if {[string match [format spare_%02d_* $number] [$inst getName]]} { set inst } else continue }]]
  puts $channel [format "%d %s %.2f %.2f %d %s %s" $number [region_of $point] {*}$point $cells \
    [expr {$leaf eq "" ? "-" : [lindex $leaf 1]}] [expr {$leaf eq "" ? "-" : [[lindex $leaf 0] getName]}]]
}
close $channel
set channel [open $result_dir/spares_successors.txt w]
puts $channel [join $successors \n]
close $channel
puts "Added [llength $cluster_cells] spare cells in $cluster_count clusters; [llength $successors] start flops take their scan input from a spare register"

set channel [open $result_dir/spares_1_place_cells.txt w]
puts $channel [join [lsort [lmap inst $cluster_cells { $inst getName }]] \n]
close $channel

write_db $result_dir/spares_1_place.odb
