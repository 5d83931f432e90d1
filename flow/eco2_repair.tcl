# ECO 2: timing of the new paths, and spare buffers where a new net misses

source flow/settings.tcl
source flow/late_settings.tcl
source $::env(LAYOUT_HOOKS)
source flow/eco1_steps.tcl

read_corners eco2_1_edit
set block [ord::get_db_block]
extract_wires $result_dir/eco2_1_edit.spef

set channel [open $result_dir/eco2_used.txt]
set used [split [string trim [read $channel]] \n]
close $channel

# Nets on the used spares' pins
set nets {}
foreach name $used {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[string match *_flop_* $name] && [[$iterm getMTerm] getName] ni {D QN}} continue
    dict set nets [$net getName] 1
  }
}
puts "[dict size $nets] nets on the used spares' pins"

# Report the new paths at both corners: set term, crossing and CMD read
set flag [lindex [lmap name $used { if {[string match *_flop_* $name] && [[[$block findInst $name] findITerm D] getNet] ne "NULL" && [string match eco2_* [[[[$block findInst $name] findITerm D] getNet] getName]]} { set name } else continue }] 0]
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -to [get_pins $flag/D] -fields {slew capacitance} -digits 1
  report_checks -path_delay min -scenes $corner -to [get_pins $flag/D] -digits 1
  report_checks -path_delay max -scenes $corner -through [get_nets eco2_read_bit2] -fields {slew capacitance} -digits 1
  report_checks -path_delay min -scenes $corner -through [get_nets eco2_read_bit2] -digits 1
}
foreach name $used {
  if {![string match *_flop_* $name]} continue
  report_checks -path_delay min -to [get_pins $name/D] -digits 1
  report_net -digits 1 [get_full_name [get_nets -of_objects [get_pins $name/QN]]]
}

# Report slew, capacitance and worst slack after the change
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min

# List the used spares for the picture, and keep the layout
set channel [open $result_dir/5_3_eco_cells.txt w]
puts $channel [join $used \n]
close $channel
write_db $result_dir/5_3_eco.odb
