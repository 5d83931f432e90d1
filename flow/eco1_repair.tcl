# ECO 1: timing repair of the new logic, routed again

source flow/settings.tcl
source flow/late_settings.tcl
source $::env(LAYOUT_HOOKS)

read_corners eco1_1_edit
set_dont_use $dont_use_cells
unset_dont_use [get_lib_cells [lmap cell $hold_cells { string cat */ $cell }]]
set block [ord::get_db_block]

extract_wires $result_dir/eco1_1_edit.spef
report_worst_slack -max
report_worst_slack -min

# Note each cell's master and place and each net's pins
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] { $iterm getId }]
}
set before_cells {}
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set before_nets {}
foreach net [$block getNets] {
  dict set before_nets [$net getName] [net_pins $net]
}

# Hold every cell and net of the 1.0 layout that the change does not reach
# Repair may then add buffers in free sites on the change's own nets, and
# size only its own logic, so that no cell of the start moves or changes
# size. Left free, repair put 800 hold buffers on paths that the change does
# not touch. The tag ports' buffers are held too, since repair would take
# them for hold cells.
proc eco_cell {inst} {
  regexp {^(eco1_|u_pipe\.c[123]_tag_)} [$inst getName]
}
set held {}
foreach inst [$block getInsts] {
  if {[eco_cell $inst]} continue
  $inst setDoNotTouch 1
  lappend held $inst
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set reached [expr {[llength [$net getBTerms]] == 0}]
  if {$reached} {
    set reached 0
    foreach iterm [$net getITerms] {
      if {[eco_cell [$iterm getInst]]} { set reached 1 }
    }
  }
  if {$reached} continue
  $net setDoNotTouch 1
  lappend held $net
}
puts "Held [llength $held] cells and nets of the start"

# Repair on the extracted wires at both corners
# The change's hold margin is wider than the flow's: sign-off read a scan
# link between two tag registers 10 ps worse at FF than this timing, and
# repair here reaches only the change's own nets.
set eco_hold_margin 20
global_route -start_incremental
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin 0 {*}[routed_setup_options]
repair_timing -hold -hold_margin $eco_hold_margin
repair_design -slew_margin $slew_margin
foreach object $held { $object setDoNotTouch 0 }
buffer_missing_ports

# Legalize the new cells alone
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_cells $name] || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[lindex [dict get $before_cells $name] 0] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement

# Take the wires off every net whose pins changed or moved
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

# Route the touched nets again
hold_net_layers [clock_trunk_nets] $clock_trunk_layers
global_route -end_incremental
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $result_dir/5_3_eco_drc.rpt -verbose 1
set antennas [check_antennas -report_file $result_dir/5_3_antenna.rpt]
if {$antennas} {
  error "$antennas nets break the antenna rules after the ECO"
}

# Report the repaired timing on new extraction
extract_wires $result_dir/5_3_eco.spef
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

# List the cells that the ECO added in both stages, for the picture
set channel [open $result_dir/eco1_1_edit_cells.txt]
set added [split [string trim [read $channel]] \n]
close $channel
foreach inst [$block getInsts] {
  if {![dict exists $before_cells [$inst getName]]} { lappend added [$inst getName] }
}
set channel [open $result_dir/5_3_eco_cells.txt w]
puts $channel [join [lsort -unique $added] \n]
close $channel
puts "The ECO added [llength [lsort -unique $added]] cells in all"

write_db $result_dir/5_3_eco.odb
