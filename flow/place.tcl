# Global placement

source flow/settings.tcl
read_stage 2_3_scan_swap
set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells

# Buffer the ports, so that each port sees one cell of known drive and load
buffer_ports
buffer_missing_ports

# Thin out the cells in front of dense macro pin edges, so that the pins' wires can spread
# The depth follows the pins per micron of edge. The zones are removed after global placement,
# since legalization refuses the taps under them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set zones {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set pins [llength [lmap mterm [$master getMTerms] { if {[$mterm getSigType] eq "SIGNAL"} { set mterm } else continue }]]
  set depth [expr {$pins / ([$master getHeight] / double($dbu)) * $escape_depth_per_pin_density}]
  if {$depth <= $macro_halo} continue
  set box [$inst getBBox]
  set y1 [expr {[$box yMin] / double($dbu)}]
  set y2 [expr {[$box yMax] / double($dbu)}]
  if {[$inst getOrient] eq "MY"} {
    set x1 [expr {[$box xMax] / double($dbu) + $macro_halo}]
    set x2 [expr {min([$box xMax] / double($dbu) + $depth, [$core xMax] / double($dbu))}]
  } else {
    set x1 [expr {max([$box xMin] / double($dbu) - $depth, [$core xMin] / double($dbu))}]
    set x2 [expr {[$box xMin] / double($dbu) - $macro_halo}]
  }
  lappend zones [create_blockage -region [list $x1 $y1 $x2 $y2] -max_density $escape_density]
}

# Thin out the cells between the record banks and the table pairs, where a level asks for it
# The wires between the west and the east of the block cross there over the
# banks' top edge, since M2 and M4 cannot cross the banks. Like the escape
# zones, this one is removed after global placement.
if {[info exists bank_gap_density]} {
  set banks [lmap inst [$block getInsts] { if {[[$inst getMaster] getName] eq "fakeram7_2048x39" && [string match u_pipe.* [$inst getName]]} { set inst } else continue }]
  set tables [lmap inst [$block getInsts] { if {[[$inst getMaster] getName] eq "fakeram_256x128"} { set inst } else continue }]
  if {[llength $banks] != 4 || [llength $tables] != 4} { error "expected four record banks and four table macros" }
  set gap [list [expr {[tcl::mathfunc::min {*}[lmap inst $banks { [$inst getBBox] xMin }]] / double($dbu) - $macro_halo}] \
    [expr {[tcl::mathfunc::max {*}[lmap inst $banks { [$inst getBBox] yMax }]] / double($dbu) + $macro_halo}] \
    [expr {[tcl::mathfunc::max {*}[lmap inst $banks { [$inst getBBox] xMax }]] / double($dbu) + $macro_halo}] \
    [expr {[tcl::mathfunc::min {*}[lmap inst $tables { [$inst getBBox] yMin }]] / double($dbu) - $macro_halo}]]
  lappend zones [create_blockage -region $gap -max_density $bank_gap_density]
  puts [format "Cells between the banks and the tables at most %d%% dense, over (%.2f %.2f %.2f %.2f) um" $bank_gap_density {*}$gap]
}

# Keep logic out of the band under the staging pair
# The placer drew the read data multiplexers there, between the pair's pin edge
# and the payload pins, and the read data wires then turned the macro's lower
# corner over it on M6, where global routing overflowed. The soft blockage stays
# for the later repairs, and the band keeps its tracks for the payload pins.
set staging [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $staging_master} { set inst } else continue
}]
set x1 [tcl::mathfunc::min {*}[lmap inst $staging { [$inst getBBox] xMin }]]
set x2 [tcl::mathfunc::max {*}[lmap inst $staging { [$inst getBBox] xMax }]]
set y2 [tcl::mathfunc::min {*}[lmap inst $staging { [$inst getBBox] yMin }]]
create_blockage -soft -region [list [expr {$x1 / double($dbu) - $macro_halo}] [expr {[$core yMin] / double($dbu)}] \
  [expr {$x2 / double($dbu) + $macro_halo}] [expr {$y2 / double($dbu)}]]

# Place for timing and routes
global_placement -timing_driven {*}$place_routability -density $place_density
foreach zone $zones { odb::dbBlockage_destroy $zone }

# Put each synchronizer's first stage at its second stage, where a level asks for it
# The buffers and inverters between them go along, and the legalizer later
# takes each cell to the nearest free site.
proc synchronizer_path {inst} {
  set path [list $inst]
  set seconds {}
  while {[llength $path] < 8} {
    set loads {}
    foreach iterm [[lindex $path end] getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        if {![$load isOutputSignal]} { lappend loads $load }
      }
    }
    if {[llength $loads] != 1} { return [list $path {}] }
    set load [lindex $loads 0]
    set next [$load getInst]
    if {[[$load getMTerm] getName] eq "D"} { return [list $path $next] }
    if {![regexp {^(BUF|INV|HB)} [[$next getMaster] getName]]} { return [list $path {}] }
    lappend path $next
  }
  return [list $path {}]
}

if {[info exists synchronizer_first_stages]} {
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![llength [lmap pattern $synchronizer_first_stages { if {[string match $pattern $name]} { set pattern } else continue }]]} continue
    lassign [synchronizer_path $inst] path second
    if {$second eq ""} { error "the synchronizer stage $name reaches no single register through buffers and inverters" }
    lassign [$inst getLocation] x y
    lassign [$second getLocation] x2 y2
    foreach cell $path { $cell setLocation $x2 $y2 }
    puts [format "Moved %s and %d cells after it from (%.2f, %.2f) to its second stage %s at (%.2f, %.2f)" $name \
      [expr {[llength $path] - 1}] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$second getName] \
      [expr {$x2 / double($dbu)}] [expr {$y2 / double($dbu)}]]
    incr moved
  }
  if {!$moved} { error "no synchronizer stage matches $synchronizer_first_stages" }
}

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

write_db $result_dir/3_1_global_place.odb
