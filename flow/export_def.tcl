# Placed design export and reports

source flow/settings.tcl

# Write the placed design
read_stage 3_place
write_def $result_dir/3_place.def
write_verilog $result_dir/3_place.v

# Stop on endpoints or ports that the constraints leave untimed
set gaps $result_dir/3_place_check_setup.rpt
check_setup -verbose > $gaps
if {[file size $gaps]} { error "the constraints leave gaps, listed in $gaps" }

# Time the placed design at the slow corner with the grade's derates
estimate_parasitics -placement
set report $result_dir/3_place_timing.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
set summary $result_dir/3_place_summary.rpt
report_wns -digits 1 > $summary
report_tns -digits 1 >> $summary
report_worst_slack -max -digits 1 >> $summary
report_worst_slack -min -digits 1 >> $summary
report_checks -path_delay max -format end -group_path_count 1 >> $summary
report_design_area >> $summary

# Route globally to read congestion, without keeping the routes
set_routing_layers -signal $signal_layers
global_route -allow_congestion -congestion_report_file $result_dir/3_place_congestion.rpt -verbose
