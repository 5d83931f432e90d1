# Fill, final checks and outputs

source flow/settings.tcl
source flow/late_settings.tcl
read_corners 5_3_eco

# Stop on a switching port without a buffer of its own
set bare [lmap entry [unbuffered_ports] { [lindex $entry 0] getName }]
if {[llength $bare]} {
  error "[llength $bare] ports have no buffer of their own: [lrange $bare 0 19]"
}

# Fill the rows
filler_placement $fill_cells
global_connect
check_placement

# Check the routes with the fill in place, stopping on any marker
drt::check_drc -output_file $result_dir/6_final_drc.rpt
if {[file size $result_dir/6_final_drc.rpt]} {
  error "the router's checker left markers, listed in $result_dir/6_final_drc.rpt"
}
set antennas [check_antennas -report_file $result_dir/6_final_antenna.rpt]
if {$antennas} {
  error "$antennas nets break the antenna rules"
}

# Write the layout before extraction, which drops the router's patches
write_db $result_dir/6_final.odb
write_def $result_dir/6_final.def
write_verilog -remove_cells [concat $fill_cells $tap_master] $result_dir/6_final.v

# Report the final timing on extracted wires at both corners
extract_wires $result_dir/6_final.spef
set report $result_dir/6_final_timing.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 10 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
set summary $result_dir/6_final_summary.rpt
report_worst_slack -max -digits 1 > $summary
report_worst_slack -min -digits 1 >> $summary
report_tns -digits 1 >> $summary
report_tns -min -digits 1 >> $summary
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -format end -group_path_count 1 -digits 1 >> $summary
  report_checks -path_delay min -scenes $corner -format end -group_path_count 1 -digits 1 >> $summary
}
report_clock_skew -digits 1 >> $summary
report_design_area >> $summary
