# Worst paths by class

source flow/settings.tcl
source flow/late_settings.tcl
set stage $::env(REPORT_STAGE)
read_corners $stage
if {[file exists $result_dir/$stage.spef]} {
  read_spef $result_dir/$stage.spef
} elseif {[regexp {^4_} $stage]} {
  estimate_parasitics -placement
} else {
  estimate_parasitics -global_routing
}

# Path classes of the grade, by start, end or both
set classes {
  frm_ready_gate    {-from {get_ports frm_ready}}
  payload_in        {-from {get_ports pay_* -filter "direction == input"}}
  pay_ready         {-to {get_ports pay_ready}}
  scoreboard_loop   {-to {get_pins u_pipe.u_scoreboard.*/D}}
  normalizer        {-to {get_pins u_pipe.u_normalizer.*/D}}
  group_compare     {-to {get_pins u_pipe.u_lookup.c5_*/D}}
  bank_address      {-to {get_pins -of_objects [get_cells u_pipe.u_lookup.g_bank*] -filter "direction == input"}}
  record_compare    {-to {get_pins u_pipe.u_lookup.c8_*/D}}
  fetch_queue       {-to {get_pins u_pipe.u_fetch.*/D}}
  fetch_out         {-to {get_ports fch_* -filter "direction == output"}}
  completion_out    {-to {get_ports cpl_* -filter "direction == output"}}
  record_append     {-from {get_ports rec_* -filter "direction == input"}}
  ack_in            {-from {get_ports ack_* -filter "direction == input"}}
  holdback          {-to {get_pins u_holdback.*/D}}
  framer_crc        {-to {get_pins u_framer.u_crc.*/D}}
  framer_marker     {-to {get_pins u_framer.u_marker.*/D}}
  framer_output     {-to {get_pins u_framer.u_output.*/D}}
  framer_input      {-to {get_pins u_framer.u_input.*/D}}
  framer_options    {-to {get_pins u_framer.u_options.*/D}}
  clock_gates       {-to {get_pins -hierarchical *u_icg/ENA}}
  apb_to_core       {-from {get_clocks pclk} -to {get_clocks clk}}
  core_to_apb       {-from {get_clocks clk} -to {get_clocks pclk}}
}

# Print one line a class at the slow corner, and write its worst path
set report $result_dir/${stage}_classes.rpt
file delete $report
puts [format "%-18s %9s  %s" class slack "start -> end"]
foreach {name spec} $classes {
  set options {}
  foreach {option query} $spec {
    lappend options $option [eval $query]
  }
  set paths [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack {*}$options]
  if {![llength $paths]} {
    puts [format "%-18s %9s" $name "no path"]
    continue
  }
  set path [lindex $paths 0]
  set slack [format %.1f [get_property $path slack]]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts [format "%-18s %9s  %s -> %s" $name $slack $start $end]
  set channel [open $report a]
  puts $channel "Class $name, slack $slack"
  close $channel
  report_checks -path_delay max -digits 1 -fields {fanout cap slew} {*}$options >> $report
}
puts "Wrote the worst path of each class to $report"
