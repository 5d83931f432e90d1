# Global route

source flow/settings.tcl
source flow/late_settings.tcl
read_corners 4_cts
set_dont_use $dont_use_cells

# Route on M2 to M7 with the trunks on M5 to M7
source $::env(LAYOUT_HOOKS)
hold_net_layers [clock_trunk_nets] $clock_trunk_layers
foreach {layers adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -allow_congestion -verbose

# Repair setup and hold on the global routes at both corners
# The kit's delay cells serve hold repair, though the placer's list bars them
# with the other fractional-drive cells.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
unset_dont_use [get_lib_cells [lmap cell $hold_cells { string cat */ $cell }]]
repair_timing -hold -hold_margin $hold_margin {*}[routed_hold_options]
repair_design -slew_margin $slew_margin
buffer_missing_ports

# Repair setup again where a grade asks for it, since the hold cells take setup slack from the ports' paths
if {[info exists setup_after_hold] && $setup_after_hold} {
  repair_timing -setup -setup_margin $setup_margin
  buffer_missing_ports
}
detailed_placement
check_placement
hold_net_layers [clock_trunk_nets] $clock_trunk_layers

# Route again from scratch, with every round it needs, and stop on any overflow
# The router accepts overflow of the adjusted capacity where tracks are still
# free, and lists it in the congestion report only.
set congestion_report $result_dir/5_1_congestion.rpt
file delete $congestion_report
global_route -congestion_iterations 100 -congestion_report_file $congestion_report -verbose
if {[file exists $congestion_report] && [file size $congestion_report]} {
  error "global routing left overflow, listed in $congestion_report"
}

# Repair and check antennas on the routes
# The kit's technology LEF has no antenna rules, so both find nothing until it gets some.
repair_antennas -jumper_only
set antennas [check_antennas -report_file $result_dir/5_1_antenna.rpt]
if {$antennas} {
  error "$antennas nets break the antenna rules after global routing"
}

# Report the routed timing
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $result_dir/5_1_grt.odb
