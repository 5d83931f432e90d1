# Detailed route

source flow/settings.tcl
source flow/late_settings.tcl
read_corners 5_1_grt

# Route on M2 to M7 along the global routes
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $result_dir/5_2_route_drc.rpt -verbose 1

# Check antennas on the wires
set antennas [check_antennas -report_file $result_dir/5_2_antenna.rpt]
if {$antennas} {
  error "$antennas nets break the antenna rules after detailed routing"
}

write_db $result_dir/5_2_route.odb
