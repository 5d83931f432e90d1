# ECO 1: timing repair of the new logic, routed again

source flow/settings.tcl
source flow/late_settings.tcl
source $::env(LAYOUT_HOOKS)
source flow/eco1_steps.tcl

read_corners eco1_1_edit
set_dont_use $dont_use_cells
unset_dont_use [get_lib_cells [lmap cell $hold_cells { string cat */ $cell }]]
set block [ord::get_db_block]

extract_wires $result_dir/eco1_1_edit.spef
report_worst_slack -max
report_worst_slack -min

# Note each cell's master and place and each net's pins
note_layout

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
legalize_new_cells

# Route every net whose pins changed or moved again
reroute_touched $result_dir/5_3_eco_drc.rpt
set antennas [check_antennas -report_file $result_dir/5_3_antenna.rpt]
if {$antennas} {
  error "$antennas nets break the antenna rules after the ECO"
}

# Report the repaired timing on new extraction
report_extracted $result_dir/5_3_eco.spef

# List the cells that the ECO added in both stages, for the picture
write_added_cells $result_dir/eco1_1_edit_cells.txt $result_dir/5_3_eco_cells.txt

write_db $result_dir/5_3_eco.odb
