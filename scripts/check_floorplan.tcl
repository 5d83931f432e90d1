# Floorplan and scan check

source flow/settings.tcl

set floorplan_def $result_dir/2_floorplan.def
set placed_def $result_dir/3_place.def
set failures 0

source scripts/check_common.tcl

# Read the placed design
puts "check_floorplan: reading $placed_def"
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $placed_def
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  global dbu
  expr {double($value) / $dbu}
}

# Plant known faults when a test case asks for them
if {[info exists ::env(CHECK_FAULTS)]} {
  puts "check_floorplan: planting the faults of $::env(CHECK_FAULTS)"
  source $::env(CHECK_FAULTS)
}

set core [$block getCoreArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set die [$block getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set macros [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]

# Routing layers in the settings and in the layout
check routing_layers {
  set problems {}
  if {$top_signal_layer ne "M7"} { lappend problems "top signal layer is $top_signal_layer" }
  if {$top_supply_layer ne "M7"} { lappend problems "top supply layer is $top_supply_layer" }
  lassign [split $signal_layers -] lowest highest
  if {$highest ne $top_signal_layer || ![regexp {^M[1-7]$} $lowest]} {
    lappend problems "signal layers are $signal_layers"
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        set layer [$wire getTechLayer]
        if {$layer ne "NULL" && [regexp {^M(8|9)$} [$layer getName]]} {
          lappend problems "[$net getName] has a wire on [$layer getName]"
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[regexp {^M(8|9)$} [[$box getTechLayer] getName]]} {
          lappend problems "pin [$bterm getName] is on [[$box getTechLayer] getName]"
        }
      }
    }
  }
  set problems
}

# Aspect ratio of the core
check aspect_ratio {
  set ratio [expr {$core_height / $core_width}]
  puts [format "  core %.3f x %.3f um, die %.3f x %.3f um, height over width %.3f" \
    $core_width $core_height $die_width $die_height $ratio]
  if {$ratio < 1.0 || $ratio > 1.3 || $core_aspect < 1.0 || $core_aspect > 1.3} {
    list [format "height over width is %.3f, and %.3f in the settings" $ratio $core_aspect]
  }
}

# Utilization at the floorplan: cells, taps and macros over the core
check utilization {
  set channel [open $floorplan_def]
  set area 0.0
  set count 0
  set inside 0
  while {[gets $channel line] >= 0} {
    if {[regexp {^COMPONENTS } $line]} { set inside 1; continue }
    if {[regexp {^END COMPONENTS} $line]} break
    if {$inside && [regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master_name]} {
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} { error "no master $master_name in the libraries" }
      set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
      incr count
    }
  }
  close $channel
  if {$count == 0} { error "no components in $floorplan_def" }
  set utilization [expr {$area / ($core_width * $core_height)}]
  puts [format "  utilization %.2f%% at the floorplan, %d instances" [expr {100 * $utilization}] $count]
  set problems {}

  # Hold utilization to the level's target only where the core is sized from it
  # The target stands in the level's settings: 56% for 1.x, 65% for the
  # compact outline, which may rise above it to keep the die in its goal.
  if {![info exists core_fixed] && (abs($utilization - $core_utilization) > 0.005 || $core_utilization < $utilization_target)} {
    lappend problems [format "utilization %.2f%% at the floorplan, %.2f in the settings, target %.2f" \
      [expr {100 * $utilization}] $core_utilization $utilization_target]
  }
  set problems
}

# Fixed core and die of a grade
if {[info exists core_fixed]} {
  check outline {
    set problems {}
    lassign $core_fixed fixed_width fixed_height
    foreach value [concat $core_fixed $core_margin] {
      if {abs($value * $dbu - round($value * $dbu)) > 1e-6} { lappend problems "$value um is off the database unit" }
    }
    set width [expr {round($fixed_width * $dbu)}]
    set height [expr {round($fixed_height * $dbu)}]
    set margin [expr {round($core_margin * $dbu)}]
    puts [format "  core held to %.3f x %.3f um, die to %.3f x %.3f um" [microns $width] [microns $height] \
      [microns [expr {$width + 2 * $margin}]] [microns [expr {$height + 2 * $margin}]]]
    if {[$core dx] != $width || [$core dy] != $height} {
      lappend problems [format "core is %.3f x %.3f um, not %.3f x %.3f um" \
        [microns [$core dx]] [microns [$core dy]] [microns $width] [microns $height]]
    }
    if {[$die dx] != $width + 2 * $margin || [$die dy] != $height + 2 * $margin} {
      lappend problems [format "die is %.3f x %.3f um, not %.3f x %.3f um" [microns [$die dx]] [microns [$die dy]] \
        [microns [expr {$width + 2 * $margin}]] [microns [expr {$height + 2 * $margin}]]]
    }
    set edges [list [expr {[$core xMin] - $margin}] [expr {[$core yMin] - $margin}] \
      [expr {[$core xMax] + $margin}] [expr {[$core yMax] + $margin}]]
    if {[list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] ne $edges} {
      lappend problems [format "die is (%s), not the core with %.3f um on each side (%s)" \
        [join [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { format %.3f [microns $value] }]] \
        $core_margin [join [lmap value $edges { format %.3f [microns $value] }]]]
    }
    set problems
  }
}

# Compact outline: the die within its goal, and the core with the margin on each side
if {[info exists die_area_goal]} {
  check outline {
    set problems {}
    set margin [expr {round($core_margin * $dbu)}]
    set area [expr {$die_width * $die_height}]
    puts [format "  die %.3f x %.3f um, %.1f um2 against the goal of %.1f um2" $die_width $die_height $area $die_area_goal]
    if {$area > $die_area_goal} { lappend problems [format "die area %.1f um2 is over the goal of %.1f um2" $area $die_area_goal] }
    set edges [list [expr {[$core xMin] - $margin}] [expr {[$core yMin] - $margin}] \
      [expr {[$core xMax] + $margin}] [expr {[$core yMax] + $margin}]]
    if {[$die xMin] != 0 || [$die yMin] != 0 || [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] ne $edges} {
      lappend problems [format "die is (%s), not the core with %.3f um on each side from the origin (%s)" \
        [join [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { format %.3f [microns $value] }]] \
        $core_margin [join [lmap value $edges { format %.3f [microns $value] }]]]
    }
    set row [expr {round($row_height * $dbu)}]
    set sites [expr {round(2 * $site_width * $dbu)}]
    if {[$core dx] % $sites || [$core dy] % $row} {
      lappend problems [format "core %.3f x %.3f um is off the grid of two sites and one row" $core_width $core_height]
    }
    set problems
  }
}

# Macro count, orientation, grid and core
check macros {
  set problems {}
  if {[llength $macros] != 13} { lappend problems "[llength $macros] macros, not 13" }
  set grid [[$db getTech] getManufacturingGrid]
  foreach inst $macros {
    set name [$inst getName]
    if {[$inst getOrient] ni {R0 MY}} { lappend problems "$name is [$inst getOrient]" }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} { lappend problems "$name is off the manufacturing grid" }
    if {![$inst isFixed]} { lappend problems "$name is not fixed" }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend problems "$name lies outside the core"
    }
  }
  set problems
}

# Keep-outs: no other macro and no standard cell within the halo of a macro
check keep_outs {
  set problems {}
  set halo [expr {round($macro_halo * $dbu)}]
  set zones {}
  foreach inst $macros {
    set box [$inst getBBox]
    lappend zones [list [$inst getName] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
  foreach first $macros {
    set a [$first getBBox]
    foreach second $macros {
      if {$first eq $second} continue
      set b [$second getBBox]
      set gap_x [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]
      set gap_y [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
      if {max($gap_x, $gap_y) < 2 * $halo} {
        lappend problems "[$first getName] and [$second getName] are [microns [expr {max($gap_x, $gap_y)}]] um apart"
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach zone $zones {
      lassign $zone name x1 y1 x2 y2
      if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
        lappend problems "[$inst getName] lies in the keep-out of $name"
      }
    }
  }
  set problems
}

# Supplies: every supply pin on a net of its kind
check supplies {
  set problems {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $kind} {
        lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is on no $kind net"
      }
    }
  }
  set problems
}

# Pin sides by port prefix, with the clock and reset at mid-height
set pin_sides {
  {^(ack_|rec_|clk$|rst_n$)} west
  {^(pay_|fch_)} south
  {^(frm_|cpl_)} east
  {^(apb_|scan_|pclk$|presetn$)} north
}

proc pin_side {bterm} {
  global die
  set sides {}
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    if {[$box xMin] <= [$die xMin]} { lappend sides west }
    if {[$box xMax] >= [$die xMax]} { lappend sides east }
    if {[$box yMin] <= [$die yMin]} { lappend sides south }
    if {[$box yMax] >= [$die yMax]} { lappend sides north }
  }
  lsort -unique $sides
}

check pin_sides {
  set problems {}
  set counts [dict create west 0 south 0 east 0 north 0]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set expected ""
    foreach {pattern side} $pin_sides {
      if {[regexp $pattern $name]} { set expected $side }
    }
    set actual [pin_side $bterm]
    if {$expected eq ""} {
      lappend problems "$name has no side by prefix"
    } elseif {$actual ne $expected} {
      lappend problems "$name is on '$actual', not $expected"
    } else {
      dict incr counts $actual
    }
  }
  foreach name {clk rst_n} {
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    set height [expr {([$box yMin] + [$box yMax]) / 2.0 - [$die yMin]}]
    if {abs($height / [$die dy] - 0.5) > 0.05} {
      lappend problems [format "%s is at %.0f%% of the die height" $name [expr {100 * $height / [$die dy]}]]
    }
  }
  puts "  pins by side: $counts"
  set problems
}

# Signal pins of a grade where its pins DEF puts them
if {[info exists core_fixed]} {
  proc pin_text {boxes} {
    join [lmap box $boxes {
      lassign $box layer x1 y1 x2 y2
      format "%s (%.3f %.3f) (%.3f %.3f)" $layer [microns $x1] [microns $y1] [microns $x2] [microns $y2]
    }] ", "
  }

  check pin_places {
    set channel [open $pins_def]
    set text [read $channel]
    close $channel
    if {![regexp {\nUNITS DISTANCE MICRONS (\d+) ;} $text -> units] || $units != $dbu} {
      error "$pins_def has no units of $dbu per micron"
    }
    set start [string first "\nPINS " $text]
    set end [string first "\nEND PINS" $text]
    if {$start < 0 || $end < $start} { error "no PINS section in $pins_def" }
    set statements [split [string range $text [expr {$start + 1}] $end] ";"]
    if {![regexp {^PINS (\d+) $} [lindex $statements 0] -> declared] || [string trim [lindex $statements end]] ne ""} {
      error "unparsed PINS section in $pins_def"
    }
    set statements [lrange $statements 1 end-1]
    if {[llength $statements] != $declared} { error "$pins_def declares $declared pins and holds [llength $statements]" }

    # Read each signal pin's boxes, its shapes moved to its place
    set expected [dict create]
    foreach statement $statements {
      if {![regexp {^\s*- (\S+) } $statement -> name]} { error "unparsed pin in $pins_def: [string trim $statement]" }
      if {[regexp {\+ USE (POWER|GROUND)} $statement]} continue
      set shapes {}
      set boxes {}
      foreach {-> keyword arguments} [regexp -all -inline {\+ (\w+)([^+]*)} $statement] {
        switch -- $keyword {
          NET - DIRECTION - USE - PORT {}
          LAYER {
            if {![regexp {^ (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*$} $arguments -> layer x1 y1 x2 y2]} {
              error "unparsed shape of $name in $pins_def"
            }
            lappend shapes [list $layer $x1 $y1 $x2 $y2]
          }
          PLACED - FIXED - COVER {
            if {![regexp {^ \( (-?\d+) (-?\d+) \) N\s*$} $arguments -> x y]} { error "$name in $pins_def is not placed facing north" }
            foreach shape $shapes {
              lassign $shape layer x1 y1 x2 y2
              lappend boxes [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
            }
            set shapes {}
          }
          default { error "$name in $pins_def has a $keyword statement" }
        }
      }
      if {[llength $shapes] || ![llength $boxes]} { error "$name in $pins_def has a shape with no place" }
      if {[dict exists $expected $name]} { error "$name is twice in $pins_def" }
      dict set expected $name [lsort $boxes]
    }
    if {[dict size $expected] == 0} { error "no signal pins in $pins_def" }

    # Compare the layout's pins with them
    set problems {}
    set held 0
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} continue
      set name [$bterm getName]
      set boxes {}
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      set boxes [lsort $boxes]
      if {![dict exists $expected $name]} {
        lappend problems "$name is not in $pins_def"
      } elseif {$boxes ne [dict get $expected $name]} {
        lappend problems "$name is at [pin_text $boxes], not [pin_text [dict get $expected $name]]"
      } else {
        incr held
      }
      dict unset expected $name
    }
    foreach name [dict keys $expected] { lappend problems "$name of $pins_def is missing" }
    puts "  $held signal pins on the layer, shape and place of $pins_def"
    set problems
  }
}

# Pin order of the compact outline: every edge in the order of the earlier
# layout, each pin on its layer, shape and inset, on its layer's tracks, and
# no two pins of an edge fewer tracks apart than the pins rule
if {[info exists pin_order_def]} {
  source flow/pin_order.tcl

  check pin_order {
    set problems {}
    set expected [read_pins_def $pin_order_def]
    set tracks [dict create west $pin_track_vertical_edges east $pin_track_vertical_edges \
      south $pin_track_horizontal_edges north $pin_track_horizontal_edges]
    set found [dict create west {} south {} east {} north {}]
    set reference [dict create west {} south {} east {} north {}]
    foreach pin $expected {
      dict lappend reference [dict get $pin edge] [list [dict get $pin name] [dict get $pin [expr {[dict get $pin edge] in {west east} ? "y" : "x"}]]]
      set bterm [$block findBTerm [dict get $pin name]]
      if {$bterm eq "NULL"} { lappend problems "[dict get $pin name] of $pin_order_def is no port"; continue }
      set bpins [$bterm getBPins]
      if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} {
        lappend problems "[dict get $pin name] has [llength $bpins] pins, not one shape"
        continue
      }
      set box [lindex [[lindex $bpins 0] getBoxes] 0]
      set edge [pin_side $bterm]
      if {[llength $edge] != 1} { lappend problems "[dict get $pin name] is on the edges '$edge'"; continue }
      if {$edge ne [dict get $pin edge]} { lappend problems "[dict get $pin name] is on the $edge edge, not [dict get $pin edge]" }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      lassign [dict get $pin shape] x1 y1 x2 y2
      if {[[$box getTechLayer] getName] ne [dict get $pin layer] || [$box xMin] - $x != $x1 || [$box yMin] - $y != $y1 \
          || [$box xMax] - $x != $x2 || [$box yMax] - $y != $y2} {
        lappend problems "[dict get $pin name] is not on [dict get $pin layer] with the shape ([dict get $pin shape])"
      }
      set inset [dict get [dict create west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
        south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]] $edge]
      if {$inset != [dict get $pin inset]} { lappend problems "[dict get $pin name] sits [microns $inset] um inside the $edge edge" }
      set along [expr {$edge in {west east} ? $y : $x}]
      lassign [dict get $tracks $edge] offset pitch
      if {($along - round($offset * $dbu)) % round($pitch * $dbu)} {
        lappend problems [format "%s at %.3f um is off the %s tracks" [dict get $pin name] [microns $along] [dict get $pin layer]]
      }
      dict lappend found $edge [list [dict get $pin name] $along]
    }
    set closest {}
    foreach edge {west south east north} {
      set order [lmap entry [lsort -integer -index 1 [dict get $found $edge]] { lindex $entry 0 }]
      set wanted [lmap entry [lsort -integer -index 1 [dict get $reference $edge]] { lindex $entry 0 }]
      if {$order ne $wanted} {
        for {set i 0} {$i < [llength $wanted] && [lindex $order $i] eq [lindex $wanted $i]} {incr i} {}
        lappend problems "the $edge edge leaves the order at place $i: [lindex $order $i] where [lindex $wanted $i] stood"
      }
      lassign [dict get $tracks $edge] offset pitch
      set places [lsort -integer [lmap entry [dict get $found $edge] { lindex $entry 1 }]]
      foreach a [lrange $places 0 end-1] b [lrange $places 1 end] {
        set apart [expr {($b - $a) / round($pitch * $dbu)}]
        if {![llength $closest] || $apart < $closest} { set closest $apart }
        if {$apart < $pin_min_distance} { lappend problems [format "two %s pins at %.3f um are %d tracks apart" $edge [microns $a] $apart] }
      }
      puts "  $edge: [llength $order] pins, in the order of $pin_order_def: [expr {$order eq $wanted}]"
    }
    puts "  closest pins: $closest tracks apart"
    set problems
  }
}

# Follow a net through buffers and inverters to the pins it reaches
proc reached_pins {net {parity 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      set output [lindex [lmap term [$inst getITerms] { if {[$term isOutputSignal]} { set term } else continue }] 0]
      if {$output ne "" && [$output getNet] ne "NULL"} {
        lappend found {*}[reached_pins [$output getNet] [expr {$parity ^ [string match INV* $master]}]]
      }
    } else {
      lappend found [list $iterm $parity]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend found [list $bterm $parity]
  }
  return $found
}

# Follow an input pin back through buffers, inverters and clock gates
proc origin_of {iterm {through_gates 0}} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver $term }
    }
    if {$driver eq ""} {
      set ports [$net getBTerms]
      if {[llength $ports]} { return [lindex $ports 0] }
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[lindex [lmap term [$inst getITerms] { if {[$term isInputSignal]} { set term } else continue }] 0] getNet]
    } elseif {$through_gates && [regexp {^ICG} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return $driver
    }
  }
  return ""
}

proc clock_of {inst} {
  set origin [origin_of [$inst findITerm CLK] 1]
  if {$origin eq "" || ![string match *dbBTerm* $origin]} { return "" }
  $origin getName
}

# Scan chains: count, clocks, coverage, ends and scan enable tree
check scan_chains {
  set problems {}
  set flops [lmap inst [$block getInsts] {
    if {[regexp {^(SDF|DFF|DHL|DLL)} [[$inst getMaster] getName]]} { set inst } else continue
  }]
  set chained [dict create]
  set per_clock [dict create]
  for {set index 0} {$index < $scan_chain_count} {incr index} {
    set scan_in [$block findBTerm scan_in\[$index\]]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
      lappend problems "scan_in\[$index\] is not connected"
      continue
    }
    set net [$scan_in getNet]
    set members {}
    set clocks {}
    set ended 0
    while {1} {
      set loads [lmap pin [reached_pins $net] {
        set term [lindex $pin 0]
        if {[string match *dbBTerm* $term]} {
          if {[$term getName] eq "scan_out\[$index\]"} { set ended 1 }
          continue
        }
        if {[[$term getMTerm] getName] ne "SI"} continue
        set term
      }]
      if {$ended || [llength $loads] == 0} break
      if {[llength $loads] > 1} {
        lappend problems "chain $index forks after [llength $members] flops"
        break
      }
      set inst [[lindex $loads 0] getInst]
      if {[dict exists $chained $inst]} {
        lappend problems "chain $index meets [$inst getName] a second time"
        break
      }
      dict set chained $inst $index
      lappend members $inst
      lappend clocks [clock_of $inst]
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} break
    }
    if {!$ended} { lappend problems "chain $index does not reach scan_out\[$index\] after [llength $members] flops" }
    set clocks [lsort -unique $clocks]
    if {[llength $clocks] != 1 || [lindex $clocks 0] eq ""} {
      lappend problems "chain $index has clocks {$clocks}"
    } else {
      dict incr per_clock [lindex $clocks 0]
    }

    # A chain ends on no first stage of a synchronizer
    if {[llength $members]} {
      set last [lindex $members end]
      set origin [origin_of [$last findITerm D]]
      if {[string match *dbBTerm* $origin] && [$origin getName] in $async_inputs} {
        lappend problems "chain $index ends on [$last getName], which samples [$origin getName]"
      }
      if {[string match *dbITerm* $origin] && [[$origin getInst] findITerm CLK] ne "NULL"
          && [clock_of [$origin getInst]] ne [clock_of $last]} {
        lappend problems "chain $index ends on [$last getName], which samples another clock"
      }
    }
    puts [format "  chain %2d: %5d flops on %s" $index [llength $members] [join $clocks ,]]
  }
  foreach inst $flops {
    if {![dict exists $chained $inst]} { lappend problems "[$inst getName] is in no chain" }
  }
  dict for {clock count} $scan_chains_per_clock {
    if {![dict exists $per_clock $clock] || [dict get $per_clock $clock] != $count} {
      lappend problems "chains per clock are {$per_clock}, not {$scan_chains_per_clock}"
    }
  }

  # Every scan enable reaches the port through buffers, none of them driving too many
  set scan_enable [$block findBTerm scan_enable]
  foreach inst [$block getInsts] {
    set pin [$inst findITerm SE]
    if {$pin eq "NULL"} continue
    set origin [origin_of $pin]
    if {$origin ne $scan_enable} { lappend problems "[$inst getName]/SE is not on scan_enable" }
    if {[llength [[$pin getNet] getITerms]] > 2 * $scan_enable_fanout + 1} {
      lappend problems "[$inst getName]/SE shares a net with [llength [[$pin getNet] getITerms]] pins"
    }
  }
  set problems
}

if {$failures} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
