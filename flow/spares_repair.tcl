# Spare cells: hold repair of the new scan links, routed again

source flow/settings.tcl
source flow/late_settings.tcl
source $::env(LAYOUT_HOOKS)
source flow/eco1_steps.tcl

read_corners spares_1_place
set_dont_use $dont_use_cells
unset_dont_use [get_lib_cells [lmap cell $hold_cells { string cat */ $cell }]]
set block [ord::get_db_block]

extract_wires $result_dir/spares_1_place.spef
report_worst_slack -max
report_worst_slack -min

# Note each cell's master and place and each net's pins
note_layout

# Leave free only the spare registers and the start flops behind them
# Repair may then buffer the new scan links, on the spare registers' pins and
# the successors' scan inputs, and nothing else. The spare gates and ties are
# held like the start, and the registers' clock and tie nets too.
set channel [open $result_dir/spares_successors.txt]
set successors [split [string trim [read $channel]] \n]
close $channel
set free_cells {}
foreach inst [$block getInsts] {
  if {[string match spare_*_flop_* [$inst getName]] || [$inst getName] in $successors} { dict set free_cells [$inst getName] 1 }
}
set free_nets {}
foreach inst [$block getInsts] {
  if {![string match spare_*_flop_* [$inst getName]]} continue
  foreach pin {SI SE QN} { dict set free_nets [[pin_net $inst $pin] getName] 1 }
}
puts "[dict size $free_cells] cells and [dict size $free_nets] nets left free for repair"
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $free_cells [$inst getName]]} continue
  $inst setDoNotTouch 1
  lappend held $inst
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $free_nets [$net getName]]} continue
  $net setDoNotTouch 1
  lappend held $net
}
puts "Held [llength $held] cells and nets"

# Repair slew and hold on the extracted wires at both corners
# The hold margin is ECO 1's, which sign-off showed a new scan link to need.
set eco_hold_margin 20
global_route -start_incremental
repair_design -slew_margin $slew_margin
repair_timing -hold -hold_margin $eco_hold_margin
repair_design -slew_margin $slew_margin
foreach object $held { $object setDoNotTouch 0 }

# Keep every spare gate and tie cell out of later repairs
set kept 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match spare_*_flop_* [$inst getName]]} {
    $inst setDoNotTouch 1
    incr kept
  }
}
puts "Set dont_touch on $kept spare gates and tie cells"

# Legalize the new cells alone
legalize_new_cells

# Route every net whose pins changed or moved again
reroute_touched $result_dir/5_3_eco_drc.rpt
set antennas [check_antennas -report_file $result_dir/5_3_antenna.rpt]
if {$antennas} {
  error "$antennas nets break the antenna rules after the spare stage"
}

# Report the repaired timing on new extraction
report_extracted $result_dir/5_3_eco.spef

# List the cells added in both stages, for the picture
write_added_cells $result_dir/spares_1_place_cells.txt $result_dir/5_3_eco_cells.txt
write_db $result_dir/5_3_eco.odb
