# Floorplan

source flow/settings.tcl
set_thread_count $thread_count

# Read the netlist
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_verilog $netlist_file
link_design $design
read_sdc $sdc_file

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  global dbu
  expr {double($value) / $dbu}
}

proc snap {value grid} {
  expr {round($value / $grid) * $grid}
}

proc snap_down {value grid} {
  expr {floor($value / $grid + 1e-9) * $grid}
}

proc master_area {master} {
  expr {[microns [$master getWidth]] * [microns [$master getHeight]]}
}

# Count cell and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
  } else {
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
}

# Count the scan flops at their own size, since they replace the plain ones next
set plain_cell_area $cell_area
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regsub $scan_flop_pattern $name $scan_flop_replacement scan_name]} continue
  set scan_master [$db findMaster $scan_name]
  if {$scan_master eq "NULL"} { error "no scan flop $scan_name for [$inst getName]" }
  set cell_area [expr {$cell_area + [master_area $scan_master] - [master_area [$inst getMaster]]}]
  incr swapped
}
puts [format "Cells %.1f um2 with %d scan flops, macros %.1f um2" $cell_area $swapped $macro_area]

# Find the macros by master and instance path
proc find_macros {master scope count} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    if {![regexp "^${scope}\[./\]" [$inst getName]]} continue
    lappend found $inst
  }
  if {[llength $found] != $count} {
    error "expected $count $master under $scope, found [llength $found]"
  }
  lsort -command {apply {{a b} { string compare -nocase [$a getName] [$b getName] }}} $found
}

set record_banks [find_macros fakeram7_2048x39 u_pipe 4]
set ring_macros [find_macros fakeram7_2048x39 u_holdback 2]
set table_macros [find_macros fakeram_256x128 u_pipe 4]
set staging_macros [find_macros fakeram7_64x256 u_framer 2]
set options_macro [find_macros fakeram_256x64 u_ctrl 1]

# Pair the scoreboard and coarse index halves by name, without the half
set table_pairs {}
foreach inst $table_macros {
  regsub -all -nocase {(lo|hi|low|high|[0-9]+)} [$inst getName] {} key
  dict lappend table_pairs $key $inst
}
if {[dict size $table_pairs] != 2 || [lsort -unique [lmap {key pair} $table_pairs { llength $pair }]] ne "2"} {
  set table_pairs [dict create first [lrange $table_macros 0 1] second [lrange $table_macros 2 3]]
}
set table_pairs [lsort -command {apply {{a b} {
  expr {[regexp -nocase {sb|score} [[lindex $b 0] getName]] - [regexp -nocase {sb|score} [[lindex $a 0] getName]]}
}}} [dict values $table_pairs]]

proc macro_width {inst} { microns [[$inst getMaster] getWidth] }
proc macro_height {inst} { microns [[$inst getMaster] getHeight] }

proc signal_pin_count {inst} {
  set count 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} { incr count }
  }
  return $count
}

proc input_pin_count {inst} {
  set count 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} { incr count }
  }
  return $count
}

# Size a pin channel for the routes leaving it and for hold buffers at the inputs
proc channel_width {pair} {
  global channel_tracks_per_um row_min_width macro_halo hold_buffers_per_input hold_buffer_master db
  set pins 0
  set inputs 0
  foreach inst $pair {
    incr pins [signal_pin_count $inst]
    incr inputs [input_pin_count $inst]
  }
  set buffer_area [expr {$inputs * $hold_buffers_per_input * [master_area [$db findMaster $hold_buffer_master]]}]
  set length [macro_height [lindex $pair 0]]
  set for_routes [expr {$pins / $channel_tracks_per_um}]
  set for_buffers [expr {2 * $buffer_area / $length}]
  set for_rows [expr {$row_min_width + 2 * $macro_halo + 0.216}]
  expr {ceil([tcl::mathfunc::max $for_routes $for_buffers $for_rows] / 0.108) * 0.108}
}

# Place a macro by its lower left corner in core coordinates, with its pins on tracks
proc put_macro {inst x y orientation} {
  global core_margin
  set x [expr {$core_margin + ceil($x / 0.108 - 1e-6) * 0.108}]
  set y [expr {$core_margin + ceil($y / 0.048 - 1e-6) * 0.048}]
  $inst setPlacementStatus PLACED
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "  %-40s %-6s %9.3f %9.3f" [$inst getName] $orientation $x $y]
}

# Place a facing pair, left half mirrored so that both pin edges face the channel
proc put_pair {pair x y channel} {
  global core_margin
  lassign $pair left right
  put_macro $left $x $y MY
  set left_east [expr {[microns [[$left getBBox] xMax]] - $core_margin}]
  put_macro $right [expr {$left_east + $channel}] $y R0
  expr {[microns [[$right getBBox] xMax]] - $core_margin}
}

# Place every macro in its region of the floorplan
proc place_macros {} {
  global core_width core_height core_margin macro_halo west_strip_width east_strip_width framer_strip_width row_height south_band_height
  global table_pairs record_banks staging_macros ring_macros options_macro
  global table_east banks_east staging_top staging_east ring_west ring_width ring_bottom options_east
  set back_gap [expr {2 * $macro_halo}]
  puts "Macro placement"

  # Scoreboard and coarse index, north-west
  set x $west_strip_width
  foreach pair $table_pairs {
    set channel [channel_width $pair]
    set y [snap_down [expr {$core_height - [macro_height [lindex $pair 0]]}] 0.048]
    set x [expr {[put_pair $pair $x $y $channel] + $back_gap}]
  }
  set table_east $x

  # Record banks, south-centre, over a band that opens their channels to the south pins
  set x $west_strip_width
  foreach pair [list [lrange $record_banks 0 1] [lrange $record_banks 2 3]] {
    set channel [channel_width $pair]
    set x [expr {[put_pair $pair $x $south_band_height $channel] + $back_gap}]
  }
  set banks_east $x

  # Staging, east of the banks over the same band, stacked with pins towards the framer
  set y $south_band_height
  foreach inst $staging_macros {
    put_macro $inst $banks_east $y MY
    set y [expr {[microns [[$inst getBBox] yMax]] - $core_margin + $back_gap}]
  }
  set staging_top $y
  set staging_east [expr {[microns [[[lindex $staging_macros 0] getBBox] xMax]] - $core_margin}]

  # Completion ring pair, north-east, facing the release channel
  set ring_channel [channel_width $ring_macros]
  set ring_width [expr {[macro_width [lindex $ring_macros 0]] + $ring_channel + [macro_width [lindex $ring_macros 1]]}]
  set ring_west [expr {$core_width - $east_strip_width - $ring_width}]
  set ring_bottom [snap_down [expr {$core_height - [macro_height [lindex $ring_macros 0]]}] 0.048]
  put_pair $ring_macros $ring_west $ring_bottom $ring_channel

  # Options, north-centre, back to the coarse index and pins towards the ring
  set options_y [snap_down [expr {$core_height - [macro_height $options_macro]}] 0.048]
  put_macro $options_macro $table_east $options_y MY
  set options_east [expr {[microns [[$options_macro getBBox] xMax]] - $core_margin}]

  # Check the room left between macros
  if {$ring_bottom - $staging_top < 2 * $macro_halo + 10 * $row_height && $ring_west < $staging_east + $macro_halo} {
    error [format "staging top %.2f and ring bottom %.2f leave too little room" $staging_top $ring_bottom]
  }
  if {$ring_west - $options_east < [channel_width $options_macro]} {
    error [format "options pin channel %.2f um is too narrow" [expr {$ring_west - $options_east}]]
  }
  if {$staging_east + $framer_strip_width > $core_width} {
    error "no room for the framer east of the staging macros"
  }
}

# Size the core from utilization and aspect ratio, then place macros and taps
# A second pass sizes the core again with the taps that the first one inserted.
# A grade with a fixed core takes it as given in one pass.
set tap_area 0.0
foreach pass {1 2} {
  set core_area [expr {($cell_area + $macro_area + $tap_area) / $core_utilization}]
  set core_width [snap [expr {sqrt($core_area / $core_aspect)}] [expr {2 * $site_width}]]
  set core_height [snap [expr {$core_area / $core_width}] $row_height]
  if {[info exists core_fixed]} {
    lassign $core_fixed core_width core_height
    set pass 2
  }
  puts [format "Core %.3f x %.3f um, aspect %.3f" $core_width $core_height [expr {$core_height / $core_width}]]
  initialize_floorplan -site $site \
    -die_area [list 0 0 [expr {$core_width + 2 * $core_margin}] [expr {$core_height + 2 * $core_margin}]] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
  place_macros

  # Cut rows and insert taps, dropping rows too short for a tap
  tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width
  if {$pass == 2} break
  set tap_area 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} continue
    set tap_area [expr {$tap_area + [master_area [$inst getMaster]]}]
    odb::dbInst_destroy $inst
  }
}
source $tracks_file

# Keep cells out of the macro halos
foreach inst [concat $record_banks $ring_macros $table_macros $staging_macros $options_macro] {
  set box [$inst getBBox]
  set x1 [expr {max([microns [$box xMin]] - $macro_halo, $core_margin)}]
  set y1 [expr {max([microns [$box yMin]] - $macro_halo, $core_margin)}]
  set x2 [expr {min([microns [$box xMax]] + $macro_halo, $core_margin + $core_width)}]
  set y2 [expr {min([microns [$box yMax]] + $macro_halo, $core_margin + $core_height)}]
  create_blockage -region [list $x1 $y1 $x2 $y2]
}

# Report utilization as cells, taps and macros over the core
set used [expr {$cell_area - $plain_cell_area}]
foreach inst [$block getInsts] {
  set used [expr {$used + [master_area [$inst getMaster]]}]
}
set utilization [expr {$used / ($core_width * $core_height)}]
puts [format "Utilization %.2f%% with scan flops and taps" [expr {100 * $utilization}]]
if {![info exists core_fixed] && abs($utilization - $core_utilization) > 0.005} {
  error [format "utilization %.4f misses %.2f" $utilization $core_utilization]
}
if {[info exists die_area_goal]} {
  set die_area [expr {($core_width + 2 * $core_margin) * ($core_height + 2 * $core_margin)}]
  puts [format "Die %.3f x %.3f um, %.1f um2 against the goal of %.1f um2" [expr {$core_width + 2 * $core_margin}] \
    [expr {$core_height + 2 * $core_margin}] $die_area $die_area_goal]
  if {$die_area > $die_area_goal} { error [format "die area %.1f um2 is over the goal of %.1f um2" $die_area $die_area_goal] }
}

# Close the edge stretches that macros sit flush against
set exclusions {}
set die_top [expr {$core_height + 2 * $core_margin}]
set die_right [expr {$core_width + 2 * $core_margin}]
set flush [expr {$core_margin + $macro_halo + 0.5}]
foreach inst [concat $record_banks $ring_macros $table_macros $staging_macros $options_macro] {
  set box [$inst getBBox]
  set x1 [expr {[microns [$box xMin]] - $macro_halo}]
  set x2 [expr {[microns [$box xMax]] + $macro_halo}]
  set y1 [expr {[microns [$box yMin]] - $macro_halo}]
  set y2 [expr {[microns [$box yMax]] + $macro_halo}]
  if {$y1 < $flush} { lappend exclusions -exclude [format "bottom:%.2f-%.2f" $x1 $x2] }
  if {$die_top - $y2 < $flush} { lappend exclusions -exclude [format "top:%.2f-%.2f" $x1 $x2] }
  if {$x1 < $flush} { lappend exclusions -exclude [format "left:%.2f-%.2f" $y1 $y2] }
  if {$die_right - $x2 < $flush} { lappend exclusions -exclude [format "right:%.2f-%.2f" $y1 $y2] }
}

# Take the pins of an earlier layout where a grade names one
if {[info exists pin_order_def]} {
  source flow/pin_order.tcl

  # Write the pins of an earlier layout in its order along each edge, each
  # run of pins on a stretch of the edge that the settings give. A run's pins
  # are spread evenly over its stretch on the layer's tracks, at no fewer
  # tracks apart than the pins rule, and keep their layer, shape and inset.
  set pins [read_pins_def $pin_order_def]
  set ports [llength [lmap bterm [$block getBTerms] { if {[$bterm getSigType] eq "SIGNAL"} { set bterm } else continue }]]
  if {[llength $pins] != $ports} { error "[llength $pins] pins in $pin_order_def for $ports signal ports" }
  set edge_gap 3.0
  lassign $pin_track_vertical_edges offset pitch
  set middle [expr {$offset + [snap [expr {$die_top / 2 - $offset}] $pitch]}]
  set written 0
  foreach edge {west south east north} {
    if {$edge in {west east}} {
      set along y
      lassign $pin_track_vertical_edges offset pitch
    } else {
      set along x
      lassign $pin_track_horizontal_edges offset pitch
    }
    set order [lsort -real -index 1 [lmap pin $pins {
      if {[dict get $pin edge] ne $edge} continue
      list $pin [dict get $pin $along]
    }]]
    set order [lmap entry $order { lindex $entry 0 }]
    if {![dict exists $pin_stretches $edge]} { error "no pin stretches for the $edge edge" }
    set index 0
    foreach {pattern first last} [dict get $pin_stretches $edge] {
      set start [expr $first]
      set end [expr $last]
      set run {}
      while {$index < [llength $order] && [regexp $pattern [dict get [lindex $order $index] name]]} {
        lappend run [lindex $order $index]
        incr index
      }
      if {![llength $run]} { error "no $edge pin matches $pattern at place $index of the order" }
      set count [llength $run]
      set step [expr {$count > 1 ? floor(($end - $start) / ($count - 1) / $pitch + 1e-6) : $pin_min_distance}]
      if {$step < $pin_min_distance} {
        error [format "%d %s pins on %.3f to %.3f um are fewer than %d tracks apart" $count $edge $start $end $pin_min_distance]
      }
      set position [expr {$offset + ceil(($start - $offset) / $pitch - 1e-6) * $pitch}]
      foreach pin $run {
        set bterm [$block findBTerm [dict get $pin name]]
        if {$bterm eq "NULL"} { error "the pin [dict get $pin name] of $pin_order_def is no port of the netlist" }
        set place [expr {round($position * $dbu)}]
        set inset [dict get $pin inset]
        switch $edge {
          west  { set x $inset; set y $place }
          east  { set x [expr {round($die_right * $dbu) - $inset}]; set y $place }
          south { set x $place; set y $inset }
          north { set x $place; set y [expr {round($die_top * $dbu) - $inset}] }
        }
        lassign [dict get $pin shape] x1 y1 x2 y2
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [[$db getTech] findLayer [dict get $pin layer]] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
        $bpin setPlacementStatus [string map {FIXED FIRM} [dict get $pin status]]
        set position [expr {$position + $step * $pitch}]
        incr written
      }
      if {$position - $step * $pitch > $end + 1e-6} { error "the $edge pins matching $pattern run past $end um" }
      puts [format "  %-5s %-28s %4d pins, %8.3f to %8.3f um, %d tracks apart" $edge $pattern $count \
        [expr {$position - $count * $step * $pitch}] [expr {$position - $step * $pitch}] [expr {int($step)}]]
    }
    if {$index != [llength $order]} {
      error "[expr {[llength $order] - $index}] $edge pins from [dict get [lindex $order $index] name] on match no stretch"
    }
  }
  if {$written != $ports} { error "wrote $written pins for $ports signal ports" }
  puts "Wrote $written pins in the order of $pin_order_def"
} elseif {[info exists pins_def]} {
  set channel [open $pins_def]
  set text [read $channel]
  close $channel
  set pins_section [string range $text [string first "\nPINS " $text] [string first "\nEND PINS" $text]]

  # Copy every signal pin's layer, shape and place
  set copied 0
  foreach {-> name layer x1 y1 x2 y2 status x y} [regexp -all -inline -- \
      {- (\S+) \+ NET \S+ \+ DIRECTION \S+ \+ USE SIGNAL\s+\+ PORT\s+\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;} $pins_section] {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "the pin $name of $pins_def is no port of the netlist" }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [[$db getTech] findLayer $layer] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
    $bpin setPlacementStatus [string map {FIXED FIRM} $status]
    incr copied
  }
  set ports [llength [lmap bterm [$block getBTerms] { if {[$bterm getSigType] eq "SIGNAL"} { set bterm } else continue }]]
  if {$copied != $ports} { error "copied $copied pins from $pins_def for $ports signal ports" }
  puts "Copied $copied pins from $pins_def"
} else {
  # Put the clock and reset pins at the middle of the west edge
  set middle [snap [expr {$die_top / 2}] 0.048]
  place_pin -pin_name clk -layer $pin_layer_vertical_edges -location [list 0 $middle] -force_to_die_boundary
  place_pin -pin_name rst_n -layer $pin_layer_vertical_edges -location [list 0 [expr {$middle - 1.2}]] -force_to_die_boundary

  # Assign the port groups to their edges
  proc ports_of {pattern} {
    lmap port [get_ports $pattern] { get_full_name $port }
  }

  proc pin_region {pattern region} {
    set_io_pin_constraint -pin_names [ports_of $pattern] -region $region
  }

  set edge_gap 3.0
  set ring_middle [expr {$core_margin + $ring_bottom + ($core_height - $ring_bottom) / 2}]
  pin_region {ack_*} [format "left:%.2f-%.2f" [expr {$middle + $edge_gap}] [expr {$die_top - $edge_gap}]]
  pin_region {rec_*} [format "left:%.2f-%.2f" $edge_gap [expr {$middle - $edge_gap}]]
  pin_region {fch_*} [format "bottom:%.2f-%.2f" [expr {$core_margin + $west_strip_width}] [expr {$core_margin + $banks_east}]]
  pin_region {pay_*} [format "bottom:%.2f-%.2f" [expr {$core_margin + $banks_east}] [expr {$die_right - $edge_gap}]]
  pin_region {frm_*} [format "right:%.2f-%.2f" $edge_gap $ring_middle]
  pin_region {cpl_*} [format "right:%.2f-%.2f" $ring_middle [expr {$die_top - $edge_gap}]]
  pin_region {apb_* pclk presetn} [format "top:%.2f-%.2f" [expr {$core_margin + $options_east}] [expr {$core_margin + $ring_west}]]
  pin_region {scan_*} top:*

  # Place the pins, each chain's scan input beside its scan output
  set scan_pairs {}
  for {set i 0} {$i < $scan_chain_count} {incr i} {
    lappend scan_pairs -group_pins [list scan_in\[$i\] scan_out\[$i\]]
  }
  place_pins -hor_layers $pin_layer_vertical_edges -ver_layers $pin_layer_horizontal_edges \
    -min_distance $pin_min_distance -min_distance_in_tracks -corner_avoidance $edge_gap {*}$exclusions {*}$scan_pairs
}

write_db $result_dir/2_1_floorplan.odb
