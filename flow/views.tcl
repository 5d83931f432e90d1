# Hand-off views

source flow/settings.tcl
source flow/late_settings.tcl

set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

# Copy the constraints without their port drivers
# A timing model written with the drivers counts the clock port's driving
# cell into every arc, so the top would read hold from the block 25 ps
# better than flat timing does.
set model_sdc_dir $result_dir/views_sdc
file mkdir $model_sdc_dir
foreach file [glob [file dirname $sdc_file]/*.sdc] {
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  set channel [open $model_sdc_dir/[file tail $file] w]
  puts $channel [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] \n]
  close $channel
}

# Read the final layout at this corner alone, with that corner's grade
# With both corners loaded, the fast model would get the slow clock to output.
switch $corner {
  slow { set libs $slow_libs; set ::env(SIGNOFF_CORNER) SS }
  fast { set libs $fast_libs; set ::env(SIGNOFF_CORNER) FF }
  default { error "unknown corner $corner" }
}
set_thread_count $thread_count
foreach lib $libs { read_liberty $lib }
read_db $result_dir/6_final.odb
set ::clock_tree_built 1
read_sdc $model_sdc_dir/[file tail $sdc_file]
set_propagated_clock [all_clocks]
source $rc_file

# Extract the routed wires
# The kit has one set of extraction rules, so both corners get the same parasitics.
extract_wires $view_dir/${design}_$corner.spef

# Write the timing model of the functional mode
# The model writer leaves set_timing_derate out, so the model is written
# without the grade here and shifted by the grade's effect on each port below.
write_timing_model -library_name ${design}_$corner $result_dir/${design}_$corner.model.lib

# Time each port from an ideal clock edge, with no reference pin
set clock_ports [get_ports {clk pclk}]
set data_inputs {}
foreach port [get_ports -filter "direction == input"] {
  if {[lsearch -exact $clock_ports $port] < 0} { lappend data_inputs $port }
}
set data_outputs [get_ports -filter "direction == output"]
foreach port [concat $data_inputs $data_outputs] {
  set name [get_name $port]
  set clock clk
  if {[string match apb_* $name] || $name in {presetn scan_in[0] scan_out[0]}} { set clock pclk }
  if {[get_property $port direction] eq "input"} {
    set_input_delay 0 -clock $clock $port
  } else {
    set_output_delay 0 -clock $clock $port
  }
}

# Read each port's setup and hold slack
proc port_slacks {ports} {
  set slacks {}
  foreach port $ports {
    set pair {}
    foreach property {slack_max slack_min} {
      set value [get_property $port $property]
      if {![string is double -strict $value] || abs($value) > 1e20} { set value 1e30 }
      lappend pair $value
    }
    dict set slacks [get_name $port] $pair
  }
  return $slacks
}

# Take register paths and port-to-port paths apart, with and without the grade
set_false_path -from $data_inputs -to $data_outputs
set register_graded [port_slacks [concat $data_inputs $data_outputs]]
unset_path_exceptions -from $data_inputs -to $data_outputs
set_false_path -from [all_registers] -to $data_outputs
set port_graded [port_slacks $data_outputs]
unset_timing_derate
set port_plain [port_slacks $data_outputs]
unset_path_exceptions -from [all_registers] -to $data_outputs
set_false_path -from $data_inputs -to $data_outputs
set register_plain [port_slacks [concat $data_inputs $data_outputs]]

# Write the slack change that the grade makes at each port
set channel [open $result_dir/${design}_$corner.derate.tsv w]
puts $channel "# port paths setup_slack_change_ps hold_slack_change_ps"
foreach {kind graded plain} [list register $register_graded $register_plain port $port_graded $port_plain] {
  dict for {name pair} $graded {
    set changes {}
    foreach value $pair base [dict get $plain $name] {
      if {$value > 1e20 || $base > 1e20} { lappend changes 1e30 } else { lappend changes [format %.3f [expr {$value - $base}]] }
    }
    puts $channel "$name $kind [join $changes { }]"
  }
}
close $channel

# Write the abstract, the netlist and the constraints of each mode once, at the slow corner
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  write_verilog -remove_cells [concat $fill_cells $tap_master] $view_dir/$design.v
  foreach mode {func shift} {
    read_sdc -mode $mode [file dirname $sdc_file]/$mode.sdc
    write_sdc -mode $mode $view_dir/${design}_$mode.sdc
  }
}
