# Spare cell check

source flow/settings.tcl
source flow/late_settings.tcl

set stage 6_final
set gate_cover_limit 40.0
set register_cover_limit 60.0
set grid_pitch 10.0
set listed 10
set failures 0
set started [clock milliseconds]

# Whole set of spare gates, with the master each kind takes
set gate_kinds {
  inv 2 INVx buf 2 BUFx nand2 2 NAND2x nor2 2 NOR2x and2 1 AND2x
  or2 1 OR2x xor2 1 XOR2x aoi22 1 AOI22x oai21 1 OAI21x ao22 1 AO22x
}
set gate_prefixes [dict create]
foreach {kind count prefix} $gate_kinds { dict set gate_prefixes $kind $prefix }
set tie_kinds {tiehi {TIEHIx1 H high} tielo {TIELOx1 L low}}
set flop_prefix SDFHx1
set register_pins {CLK SE SI}

source scripts/spare_cover.tcl

proc set_members {} {
  set members {}
  foreach {kind count prefix} $::gate_kinds {
    for {set index 0} {$index < $count} {incr index} { lappend members ${kind}_$index }
  }
  return $members
}

proc spare_name {number member} {
  format spare_%02d_%s $number $member
}

proc microns {value} {
  expr {$value / double($::dbu)}
}

proc origin_of {inst} {
  lassign [$inst getLocation] x y
  list [microns $x] [microns $y]
}

# Cells to cover: every placed cell but macros, taps, fill and decaps
proc standard_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} continue
    lappend cells $inst
  }
  return $cells
}

# Worst cover of a group of points, and the points beyond the limit, worst first
proc cover_result {what points sites limit site_word} {
  global listed
  if {![llength $points]} { error "no $what found" }
  if {![llength $sites]} { error "no $site_word to cover [llength $points] $what" }
  set worst {-1}
  set beyond {}
  foreach point $points entry [nearest_sites $points $sites] {
    lassign $point label x y
    lassign $entry distance site
    if {$distance > [lindex $worst 0]} { set worst [list $distance $label $x $y $site] }
    if {$distance > $limit} { lappend beyond [list $distance $label $x $y $site] }
  }
  lassign $worst distance label x y site
  set figure [format "worst %.2f um, limit %.0f um, at %s (%.2f, %.2f) from %s, over %d %s and %d %s" \
    $distance $limit $label $x $y $site [llength $points] $what [llength $sites] $site_word]
  set problems [lmap entry [lrange [lsort -real -decreasing -index 0 $beyond] 0 [expr {$listed - 1}]] {
    lassign $entry distance label x y site
    format "%s at (%.2f, %.2f) is %.2f um from %s" $label $x $y $distance $site
  }]
  if {[llength $beyond] > $listed} { lappend problems "and [expr {[llength $beyond] - $listed}] more beyond the limit" }
  list $figure $problems
}

# Find the clock port behind a clock pin, and the clock gates passed on the way
proc clock_path_of {iterm} {
  set net [$iterm getNet]
  set gates {}
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list [$bterm getName] $gates] }
    }
    set drivers [lmap candidate [$net getITerms] { if {[$candidate isOutputSignal]} { set candidate } else continue }]
    if {[llength $drivers] != 1} { return "" }
    set inst [[lindex $drivers 0] getInst]
    set master [[$inst getMaster] getName]
    set pin [[[lindex $drivers 0] getMTerm] getName]
    if {[regexp {^ICG} $master] && $pin eq "GCLK"} {
      lappend gates [$inst getName]
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master] && $pin eq "Y"} {
      set inputs [lmap candidate [$inst getITerms] { if {[$candidate isInputSignal]} { set candidate } else continue }]
      if {[llength $inputs] != 1} { return "" }
      set net [[lindex $inputs 0] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc clock_port_of {iterm} {
  lindex [clock_path_of $iterm] 0
}

# Registers of a clock, found from its port through buffers, inverters and clock gates
proc clock_sinks {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "no net on port $port" }
  set queue [list [$bterm getNet]]
  set sinks {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set output [clock_output_of $iterm]
      if {$output ne ""} {
        if {[$output getNet] ne "NULL"} { lappend queue [$output getNet] }
      } elseif {[regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
        dict set sinks [[$iterm getInst] getName] 1
      }
    }
  }
  return $sinks
}

# Floorplan regions, by the same rules as the spare stage
proc region_of {x y} {
  global west_edge banks_top staging_west ring_bottom north_centre
  lassign $north_centre nx1 ny1 nx2 ny2
  if {$x < $west_edge} { return west_strip }
  if {$x >= $nx1 && $x <= $nx2 && $y >= $ny1} { return north_centre }
  if {$x < $staging_west && $y < $banks_top} { return south_centre }
  if {$x < $nx1 && $y >= $banks_top} { return north_west }
  if {$x >= $staging_west && $y < $ring_bottom} { return south_east }
  return north_east
}

proc read_regions {file} {
  set fields {west_edge 1 banks_top 1 staging_west 1 ring_bottom 1 north_centre 4}
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  set found {}
  set number 0
  foreach line $lines {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set values [lassign $line key]
    if {![dict exists $fields $key]} { error "line $number of $file has an unknown field $key" }
    if {[llength $values] != [dict get $fields $key]} { error "line $number of $file gives $key [llength $values] values" }
    foreach value $values {
      if {![string is double -strict $value]} { error "line $number of $file gives $key a value $value" }
    }
    if {[dict exists $found $key]} { error "$file gives $key twice" }
    dict set found $key $values
    set ::$key $values
  }
  foreach key [dict keys $fields] {
    if {![dict exists $found $key]} { error "$file gives no $key" }
  }
}

# Misses that signoff/pending lists for this layout, under keys of the form PREFIX_ITEM
# An item whose row is listed prints as LISTED and does not fail the check
# while its worst figure is no worse than the row's first figure in um, and
# a listed row whose item passes fails it, so that the list stays true.
set listed_misses {}
set listed_failed {}
if {[info exists ::env(SPARES_PENDING_PREFIX)] && [file exists signoff/pending]} {
  set channel [open signoff/pending]
  foreach line [split [read $channel] \n] {
    set key [lindex [string trim $line] 0]
    if {[string match $::env(SPARES_PENDING_PREFIX)_* $key]} { dict set listed_misses $key [string trim [string range [string trim $line] [string length $key] end]] }
  }
  close $channel
}

proc pending_key {name} {
  if {![info exists ::env(SPARES_PENDING_PREFIX)]} { return "" }
  string cat $::env(SPARES_PENDING_PREFIX) _ [string map {/ _} $name]
}

# Print an item's result with its figure, and count the failures
proc report {name figure problems} {
  global failures listed_misses listed_failed
  set key [pending_key $name]
  set listed [dict exists $listed_misses $key]
  set within_listed 0
  if {$listed && [regexp {worst ([0-9.]+) um} $figure -> measured] && [regexp {([0-9.]+) um} [dict get $listed_misses $key] -> bound]} {
    set within_listed [expr {$measured <= $bound + 0.005}]
  }
  if {$listed && [llength $problems]} { dict set listed_failed $key 1 }
  if {[llength $problems] && $within_listed} {
    puts "LISTED $name: $figure"
    puts "  listed in signoff/pending as $key: [dict get $listed_misses $key]"
    foreach problem $problems { puts "  $problem" }
  } elseif {[llength $problems]} {
    incr failures
    puts "FAIL $name: $figure"
    if {$listed} { puts "  worse than the figure that signoff/pending lists as $key" }
    foreach problem $problems { puts "  $problem" }
  } else {
    puts "PASS $name: $figure"
  }
}

# Measure one item, so that an item that cannot be measured fails
proc measure {name body} {
  if {[catch {uplevel 1 $body} result]} {
    report $name "cannot be measured" [list $result]
    return
  }
  lassign $result figure problems
  report $name $figure $problems
}

# Keep a list to the first few entries, with a count of the rest
proc first_few {problems} {
  global listed
  if {[llength $problems] <= $listed} { return $problems }
  concat [lrange $problems 0 [expr {$listed - 1}]] [list "and [expr {[llength $problems] - $listed}] more"]
}

# Read the layout
puts "check_spares: reading $result_dir/$stage.odb"
read_db $result_dir/$stage.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Plant known faults when a test case asks for them
if {[info exists ::env(CHECK_FAULTS)]} {
  puts "check_spares: planting the faults of $::env(CHECK_FAULTS)"
  source $::env(CHECK_FAULTS)
}

# Sort the standard cells into spare cells, cells to cover and registers
set clusters {}
set odd_spares {}
set cover_points {}
set unplaced {}
set registers {}
foreach inst [standard_cells] {
  set name [$inst getName]
  set spare_flop 0
  if {[regexp {^spare_(\d{2,})_([a-z0-9]+_\d+)$} $name -> number member]} {
    dict set clusters [scan $number %d] $member $inst
    set spare_flop [string match flop_* $member]
  } elseif {[string match spare_* $name]} {
    lappend odd_spares $name
  }
  if {![$inst isPlaced]} {
    lappend unplaced $name
    continue
  }
  lappend cover_points [list $name {*}[origin_of $inst]]
  if {!$spare_flop && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} { lappend registers $inst }
}
set numbers [lsort -integer [dict keys $clusters]]
puts "check_spares: [llength $cover_points] placed standard cells, [dict size $clusters] clusters of spare cells"

# Spares in use: a gate whose output has a load or whose input left its
# cluster's ties, and a register whose D left its tie. Tie cells stay ties.
proc tie_net_of {number net} {
  expr {$net ne "NULL" && [$net getName] in [list [format spare_%02d_high $number] [format spare_%02d_low $number]]}
}
set used_spares {}
set used_clusters {}
foreach number $numbers {
  dict for {member inst} [dict get $clusters $number] {
    if {[string match tie* $member]} continue
    set in_use 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal]} {
        if {[string match flop_* $member] || $net eq "NULL"} continue
        if {[llength [$net getBTerms]] || [llength [lmap load [$net getITerms] { if {[$load isInputSignal]} { set load } else continue }]]} { set in_use 1 }
      } elseif {[$iterm isInputSignal] && (![string match flop_* $member] || [[$iterm getMTerm] getName] eq "D")} {
        if {$net ne "NULL" && ![tie_net_of $number $net]} { set in_use 1 }
      }
    }
    if {$in_use} {
      dict set used_spares [$inst getName] 1
      if {![string match flop_* $member]} { dict set used_clusters $number 1 }
    }
  }
}
puts "check_spares: [dict size $used_spares] spare cells in use[expr {[dict size $used_spares] ? ": [join [lsort [dict keys $used_spares]] {, }]" : ""}]"

# Cluster count
measure clusters {
  if {![llength $numbers]} { error "the layout has no spare cells" }
  set with_flops [llength [lmap number $numbers { if {[dict exists $clusters $number flop_0]} { set number } else continue }]]
  set cells [tcl::mathop::+ {*}[lmap number $numbers { dict size [dict get $clusters $number] }]]
  list [format "%d clusters, numbered %d to %d, %d with registers, %d spare cells" \
    [llength $numbers] [lindex $numbers 0] [lindex $numbers end] $with_flops $cells] {}
}

# Standard cells and registers to cover
set pclk_sinks {}
measure cells {
  set pclk_sinks [clock_sinks pclk]
  set pclk_count [llength [lmap inst $registers { if {[dict exists $pclk_sinks [$inst getName]]} { set inst } else continue }]]
  if {![llength $cover_points]} { error "the layout has no placed standard cells" }
  list [format "%d standard cells, %d registers (%d clk, %d pclk)" [llength $cover_points] \
    [llength $registers] [expr {[llength $registers] - $pclk_count}] $pclk_count] \
    [first_few [lmap name $unplaced { string cat "$name is not placed" }]]
}

# Every cluster holds a whole set of gates, its two ties and none or two registers
measure whole_clusters {
  if {![llength $numbers]} { error "the layout has no spare cells" }
  set problems [lmap name $odd_spares { string cat "$name fits no cluster's naming" }]
  set expected [dict create]
  foreach member [set_members] {
    dict set expected $member [dict get $gate_prefixes [lindex [split $member _] 0]]
  }
  foreach {kind tie} $tie_kinds { dict set expected ${kind}_0 [lindex $tie 0] }
  set whole 0
  foreach number $numbers {
    set cells [dict get $clusters $number]
    set before [llength $problems]
    set wanted $expected
    if {[dict exists $cells flop_0] || [dict exists $cells flop_1]} {
      dict set wanted flop_0 $flop_prefix
      dict set wanted flop_1 $flop_prefix
    }
    dict for {member prefix} $wanted {
      set name [spare_name $number $member]
      if {![dict exists $cells $member]} {
        lappend problems "$name is missing"
        continue
      }
      set inst [dict get $cells $member]
      set master [[$inst getMaster] getName]
      if {![string match ${prefix}* $master]} { lappend problems "$name is a $master, not a $prefix" }
      if {![$inst isPlaced]} { lappend problems "$name is not placed" }
    }
    foreach member [dict keys $cells] {
      if {![dict exists $wanted $member]} { lappend problems "[spare_name $number $member] is no part of a cluster" }
    }
    if {[llength $problems] == $before} { incr whole }
  }
  set in_use [lsort -integer [dict keys $used_clusters]]
  list "$whole of [llength $numbers] clusters whole, [llength $in_use] with gates in use[expr {[llength $in_use] ? " ([join $in_use {, }])" : ""}]" [first_few $problems]
}

# Sites of the whole sets of gates and of the spare registers of each clock
set gate_sites {}
set register_sites {clk {} pclk {}}
set register_ports {}
foreach number $numbers {
  set cells [dict get $clusters $number]
  set points {}
  foreach member [set_members] {
    if {![dict exists $cells $member]} break
    set inst [dict get $cells $member]
    set prefix [dict get $gate_prefixes [lindex [split $member _] 0]]
    if {![$inst isPlaced] || ![string match ${prefix}* [[$inst getMaster] getName]]} break
    lappend points [origin_of $inst]
  }
  if {[llength $points] == [llength [set_members]] && ![dict exists $used_clusters $number]} {
    lappend gate_sites [list "cluster $number" {*}[corner_sums $points]]
  }
  foreach member {flop_0 flop_1} {
    if {![dict exists $cells $member]} continue
    set inst [dict get $cells $member]
    set port [clock_port_of [$inst findITerm CLK]]
    dict set register_ports [$inst getName] $port
    if {$port in {clk pclk} && [$inst isPlaced] && [string match ${flop_prefix}* [[$inst getMaster] getName]] && ![dict exists $used_spares [$inst getName]]} {
      dict lappend register_sites $port [list [$inst getName] {*}[corner_sums [list [origin_of $inst]]]]
    }
  }
}

# Every standard cell has a whole set of spare gates within reach
measure gate_cover {
  cover_result "standard cells" $cover_points $gate_sites $gate_cover_limit "whole sets"
}

# Worst cover left without each unused cluster
# Only the cells that have a cluster nearest can lose their cover with it.
measure cluster_loss {
  if {[llength $gate_sites] < 2} { error "[llength $gate_sites] whole sets, too few to give one up" }
  set nearest [nearest_sites $cover_points $gate_sites]
  set site_worst {}
  foreach entry $nearest {
    lassign $entry distance label
    if {![dict exists $site_worst $label] || $distance > [dict get $site_worst $label]} { dict set site_worst $label $distance }
  }
  set within 0
  foreach site $gate_sites {
    set label [lindex $site 0]
    set served [lmap point $cover_points entry $nearest { if {[lindex $entry 1] eq $label} { set point } else continue }]
    set others [lmap other $gate_sites { if {[lindex $other 0] ne $label} { set other } else continue }]
    set worst 0.0
    set where "no cell"
    foreach point $served entry [nearest_sites $served $others] {
      if {[lindex $entry 0] > $worst} { set worst [lindex $entry 0]; set where "[lindex $point 0] from [lindex $entry 1]" }
    }
    dict for {other distance} $site_worst {
      if {$other ne $label && $distance > $worst} { set worst $distance; set where "unchanged elsewhere" }
    }
    if {$worst <= $gate_cover_limit} { incr within }
    puts [format "check_spares: without %-10s worst %6.2f um, %s" $label $worst $where]
  }
  list [format "%d of %d unused clusters can be given up within the %.0f um gate cover" $within [llength $gate_sites] $gate_cover_limit] {}
}

# Every register has a spare register of its own clock within reach
foreach clock {clk pclk} {
  measure register_cover/$clock {
    set points {}
    foreach inst $registers {
      if {[dict exists $pclk_sinks [$inst getName]] == ($clock eq "pclk")} {
        lappend points [list [$inst getName] {*}[origin_of $inst]]
      }
    }
    cover_result "$clock registers" $points [dict get $register_sites $clock] $register_cover_limit "spare registers"
  }
}

# Spare registers have their clock, scan enable and scan input connected
measure register_pins {
  set problems {}
  set count 0
  foreach number $numbers {
    foreach member {flop_0 flop_1} {
      if {![dict exists $clusters $number $member]} continue
      set inst [dict get $clusters $number $member]
      incr count
      foreach pin $register_pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
          lappend problems "[$inst getName] has no pin $pin"
        } elseif {[$iterm getNet] eq "NULL"} {
          lappend problems "[$inst getName]/$pin is open"
        }
      }
      set port [dict get $register_ports [$inst getName]]
      if {$port ni {clk pclk}} {
        lappend problems "[$inst getName]/CLK reaches no clock port through buffers and clock gates"
      }
    }
  }
  if {!$count} { error "no spare registers found" }
  set on_pclk [llength [dict get $register_sites pclk]]
  list [format "%d spare registers (%d on clk, %d on pclk), %d open or unclocked pins" \
    $count [llength [dict get $register_sites clk]] $on_pclk [llength $problems]] [first_few $problems]
}

# Every pclk spare register hangs on a leaf with no clock gate above it
# The APB register gates stay shut while a command is busy, so a register
# behind one cannot serve a fix. Only a layout whose settings ask for it is
# held to this.
if {[info exists pclk_spares_ungated] && $pclk_spares_ungated} {
  measure pclk_leaves {
    set problems {}
    set count 0
    foreach number $numbers {
      foreach member {flop_0 flop_1} {
        if {![dict exists $clusters $number $member]} continue
        set inst [dict get $clusters $number $member]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} continue
        lassign [clock_path_of $iterm] port gates
        if {$port ne "pclk"} continue
        incr count
        if {[llength $gates]} {
          lappend problems "[$inst getName] hangs on [[$iterm getNet] getName], below [join $gates {, }]"
        }
      }
    }
    if {!$count} { error "no pclk spare registers found" }
    list "[llength $problems] of $count pclk spare registers on a leaf with a clock gate above" [first_few $problems]
  }
}

# Spare registers drive only scan inputs, through buffers, so that no function sees them
# Their D is tied and their scan enable is low in functional mode, so
# their state is unobservable there.
measure register_loads {
  set problems {}
  set count 0
  foreach number $numbers {
    foreach member {flop_0 flop_1} {
      if {![dict exists $clusters $number $member]} continue
      set inst [dict get $clusters $number $member]
      if {[dict exists $used_spares [$inst getName]]} continue
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        lappend problems "[$inst getName]/QN is open"
        continue
      }
      set queue [list $net]
      set scan_inputs 0
      while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} continue
          set load [$iterm getInst]
          set master [[$load getMaster] getName]
          set pin [[$iterm getMTerm] getName]
          if {[regexp {^(BUF|HB)} $master]} {
            set output [[$load findITerm Y] getNet]
            if {$output ne "NULL"} { lappend queue $output }
          } elseif {[regexp {^SDFH} $master] && $pin eq "SI"} {
            incr scan_inputs
          } else {
            lappend problems "[$inst getName]/QN drives [$load getName]/$pin"
          }
        }
        if {[llength [$net getBTerms]]} { lappend problems "[$inst getName]/QN reaches port [[lindex [$net getBTerms] 0] getName]" }
      }
      if {$scan_inputs != 1} { lappend problems "[$inst getName]/QN reaches $scan_inputs scan inputs" }
      incr count
    }
  }
  if {!$count} { error "no spare registers found" }
  list [format "%d unused spare registers, %d drive anything but one scan input through buffers" $count [llength $problems]] [first_few $problems]
}

# Every spare input is on its own cluster's tie net, driven by its own tie cell
measure tie_inputs {
  set problems {}
  set inputs 0
  set in_use 0
  set untied 0
  foreach number $numbers {
    set cells [dict get $clusters $number]
    set good_nets {}
    foreach {kind tie} $tie_kinds {
      lassign $tie prefix pin level
      set net_name [format spare_%02d_%s $number $level]
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        lappend problems "$net_name is missing"
        continue
      }
      set drivers [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }]
      set expected_driver "[spare_name $number ${kind}_0]/$pin"
      set labels [lmap iterm $drivers { string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
      if {$labels ne [list $expected_driver] || [llength [$net getBTerms]]} {
        lappend problems "$net_name is driven by [expr {[llength $labels] ? [join $labels {, }] : {nothing}}], not by $expected_driver alone"
        continue
      }
      dict set good_nets $net_name 1
    }
    dict for {member inst} $cells {
      if {[string match tie* $member]} continue
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [[$iterm getMTerm] getName]
        if {[string match flop_* $member] && $pin ne "D"} continue
        set net [$iterm getNet]
        set label "[$inst getName]/$pin"
        if {[dict exists $used_spares [$inst getName]] && $net ne "NULL" && ![tie_net_of $number $net]} {
          incr in_use
          continue
        }
        incr inputs
        if {$net eq "NULL"} {
          lappend problems "$label is open"
          incr untied
        } elseif {[string match flop_* $member] && [$net getName] ne [format spare_%02d_%s $number [expr {$member eq "flop_0" ? "low" : "high"}]]} {
          lappend problems "$label is on [$net getName], not on its cluster's [expr {$member eq "flop_0" ? "low" : "high"}] net"
          incr untied
        } elseif {![dict exists $good_nets [$net getName]]} {
          lappend problems "$label is on [$net getName], not on a tie net that its cluster's tie cell drives"
          incr untied
        }
      }
    }
  }
  if {!$inputs} { error "no spare inputs found" }
  list "$untied of $inputs spare inputs not tied, $in_use inputs of used spares in use" [first_few $problems]
}

# Spare gates and tie cells are held, and the spare registers are not
measure dont_touch {
  set count 0
  set problems {}
  foreach number $numbers {
    dict for {member inst} [dict get $clusters $number] {
      if {[string match flop_* $member]} continue
      incr count
      if {[dict exists $used_spares [$inst getName]]} {
        if {[$inst isDoNotTouch]} { lappend problems "[$inst getName] is in use and keeps dont_touch" }
      } elseif {![$inst isDoNotTouch]} {
        lappend problems "[$inst getName] has no dont_touch"
      }
    }
  }
  if {!$count} { error "no spare gates or tie cells found" }
  list "[llength $problems] of $count spare gates and tie cells with dont_touch where unused or without it where used" [first_few $problems]
}

measure register_dont_touch {
  set count 0
  set problems {}
  foreach number $numbers {
    dict for {member inst} [dict get $clusters $number] {
      if {![string match flop_* $member]} continue
      incr count
      if {[$inst isDoNotTouch]} { lappend problems "[$inst getName] has dont_touch" }
    }
  }
  if {!$count} { error "no spare registers found" }
  list "[llength $problems] of $count spare registers with dont_touch" [first_few $problems]
}

# Count the clusters and cells of each floorplan region
# A cluster counts in the region of the mean origin of its cells.
set region_file $result_dir/spares_regions.txt
if {[file exists $region_file]} {
  measure regions {
    read_regions $region_file
    set regions {west_strip north_west south_centre north_east south_east north_centre}
    set counts [dict create]
    foreach region $regions { dict set counts $region {0 0} }
    foreach point $cover_points {
      lassign $point label x y
      dict update counts [region_of $x $y] entry { lset entry 1 [expr {[lindex $entry 1] + 1}] }
    }
    set straddling {}
    foreach number $numbers {
      set points [lmap inst [dict values [dict get $clusters $number]] { origin_of $inst }]
      set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
      set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
      dict update counts [region_of $x $y] entry { lset entry 0 [expr {[lindex $entry 0] + 1}] }
      set touched [lsort -unique [lmap point $points { region_of {*}$point }]]
      if {[llength $touched] > 1} { lappend straddling "$number ([join $touched {, }])" }
    }
    puts [format "check_spares: %-14s %8s %8s" region clusters cells]
    dict for {region entry} $counts {
      puts [format "check_spares: %-14s %8d %8d" $region {*}$entry]
    }
    if {[llength $straddling]} {
      puts "check_spares: clusters with cells in more than one region: [join $straddling {; }]"
    }
    list "[llength $regions] regions from $region_file, [llength $straddling] clusters across a region edge" {}
  }
} else {
  puts "check_spares: no $region_file, so no counts by region"
}

foreach key [dict keys $listed_misses] {
  if {![dict exists $listed_failed $key]} {
    incr failures
    puts "FAIL pending: signoff/pending lists $key, under which nothing failed; remove the row"
  }
}
puts [format "check_spares: measured in %.1f s" [expr {([clock milliseconds] - $started) / 1000.0}]]
if {$failures} {
  puts "check_spares: $failures items failed"
  exit 1
}
puts "check_spares: every item passed"
