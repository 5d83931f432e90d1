# Clock tree check

source flow/settings.tcl
source flow/late_settings.tcl

set stage 6_final
if {[info exists ::env(CLOCK_CHECK_STAGE)]} { set stage $::env(CLOCK_CHECK_STAGE) }
set corner slow
if {[info exists ::env(CLOCK_CHECK_CORNER)]} { set corner $::env(CLOCK_CHECK_CORNER) }
set skew_limit 80.0
set insertion_limit 350.0
set trunk_layers {M5 M6 M7}
set pin_reach 1.0
set failures 0

source scripts/check_common.tcl

# Read the layout at one corner, with that corner's grade
puts "check_clock: reading $result_dir/$stage.odb at the $corner corner"
switch $corner {
  slow { set libs $slow_libs; set ::env(SIGNOFF_CORNER) SS }
  fast { set libs $fast_libs; set ::env(SIGNOFF_CORNER) FF }
  default { error "unknown corner $corner" }
}
set_thread_count $thread_count
foreach lib $libs { read_liberty $lib }
read_db $result_dir/$stage.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Plant known faults when a test case asks for them
if {[info exists ::env(CHECK_FAULTS)]} {
  puts "check_clock: planting the faults of $::env(CHECK_FAULTS)"
  source $::env(CHECK_FAULTS)
}

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $rc_file

# Take every edge-triggered register and SRAM clock pin as a sink
set sink_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set sink_pins [string map {\\ {}} [get_full_name $pin]] $pin
}
puts "check_clock: [dict size $sink_pins] register and SRAM clock pins"

proc label_of {iterm} {
  string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc is_sink {iterm} {
  global sink_pins
  dict exists $sink_pins [label_of $iterm]
}

# Find the output through which a clock passes a buffer, inverter or clock gate
proc clock_output_of {iterm} {
  set inst [$iterm getInst]
  set name [[$inst getMaster] getName]
  if {[regexp {^ICG} $name] && [[$iterm getMTerm] getName] eq "CLK"} { return [$inst findITerm GCLK] }
  if {[regexp {^(BUF|INV|CKINV)} $name]} { return [$inst findITerm Y] }
  return ""
}

# Walk each clock's network from its port, sorting its nets into trunk and leaf nets
set networks {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set port [get_full_name [lindex [get_property $clock sources] 0]]
  set queue [list [[$block findBTerm $port] getNet]]
  set sinks {}
  set trunk {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      if {[is_sink $iterm]} {
        lappend sinks [label_of $iterm]
        set leaf 1
        continue
      }
      set output [clock_output_of $iterm]
      if {$output ne "" && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
    }
    if {!$leaf} { lappend trunk $net }
  }
  dict set networks $name [list $port $sinks $trunk]
  puts "check_clock: $name from port $port reaches [llength $sinks] sinks through [llength $trunk] trunk nets"
}

# Every register and SRAM clock pin hangs on a clock tree
check sinks {
  set reached {}
  dict for {name network} $networks {
    foreach sink [lindex $network 1] { dict set reached $sink 1 }
  }
  lmap sink [dict keys $sink_pins] {
    if {[dict exists $reached $sink]} continue
    string cat "$sink is on no clock tree"
  }
}

# Trunk wires stay on M5 to M7, apart from the way into a pin
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} { set routed 1; break }
}

proc pin_boxes {net} {
  global pin_reach dbu
  set reach [expr {round($pin_reach * $dbu)}]
  set boxes {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
      }
    }
  }
  return $boxes
}

proc inside_any {boxes x1 y1 x2 y2} {
  foreach box $boxes {
    lassign $box bx1 by1 bx2 by2
    if {$x1 >= $bx1 && $y1 >= $by1 && $x2 <= $bx2 && $y2 <= $by2} { return 1 }
  }
  return 0
}

check trunk_layers {
  set problems {}
  if {!$routed} { error "$stage is not routed" }
  set shape [odb::dbShape]
  set iterator [odb::dbWireShapeItr]
  dict for {name network} $networks {
    foreach net [lindex $network 2] {
      set wire [$net getWire]
      if {$wire eq "NULL"} {
        lappend problems "[$net getName] has no routed wire"
        continue
      }
      set boxes [pin_boxes $net]
      $iterator begin $wire
      while {[$iterator next $shape]} {
        if {[$shape isVia]} continue
        set layer [[$shape getTechLayer] getName]
        if {$layer in $trunk_layers} continue
        if {[inside_any $boxes [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} continue
        lappend problems [format "%s has a wire on %s at (%.2f %.2f) to (%.2f %.2f)" [$net getName] $layer \
          [expr {[$shape xMin] / double($dbu)}] [expr {[$shape yMin] / double($dbu)}] \
          [expr {[$shape xMax] / double($dbu)}] [expr {[$shape yMax] / double($dbu)}]]
      }
    }
  }
  set problems
}

# Extract the routed wires, or estimate them before routing
check parasitics {
  if {$routed} {
    puts "check_clock: extracting the routed wires"
    extract_wires $result_dir/${stage}_check_clock.spef
  } else {
    puts "check_clock: $stage has no routed wires, so wires are estimated from the placement"
    estimate_parasitics -placement
  }
  list
}

# Latency at each sink is its latest arrival at this corner, derates included
set arrivals {}
dict for {label pin} $sink_pins {
  set time [get_property $pin arrival_max_rise]
  if {$time in {"" INF -INF}} { set time "" }
  dict set arrivals $label $time
}

dict for {name network} $networks {
  set times {}
  set untimed {}
  foreach sink [lindex $network 1] {
    set time [dict get $arrivals $sink]
    if {$time eq ""} { lappend untimed $sink; continue }
    lappend times [list $time $sink]
  }
  set times [lsort -real -index 0 $times]
  lassign [lindex $times 0] earliest first
  lassign [lindex $times end] latest last

  check "timed_sinks/$name" {
    lmap sink $untimed { string cat "$sink has no clock arrival" }
  }

  check "skew/$name/$corner" {
    set skew [expr {$latest - $earliest}]
    puts [format "  %s skew %.1f ps, from %s at %.1f to %s at %.1f" $name $skew $first $earliest $last $latest]
    if {$skew > $skew_limit} {
      list [format "skew %.1f ps is over %.0f ps" $skew $skew_limit]
    }
  }

  check "insertion/$name/$corner" {
    puts [format "  %s insertion %.1f ps at %s" $name $latest $last]
    lmap item [lrange [lreverse $times] 0 19] {
      lassign $item time sink
      if {$time <= $insertion_limit} break
      format "%s at %.1f ps is over %.0f ps" $sink $time $insertion_limit
    }
  }
}

if {$failures} {
  puts "check_clock: $failures checks failed at the $corner corner"
  exit 1
}
puts "check_clock: every check passed at the $corner corner"
