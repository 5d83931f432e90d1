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
write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib

# Write the abstract, the netlist and the constraints of each mode once, at the slow corner
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  write_verilog -remove_cells [concat $fill_cells $tap_master] $view_dir/$design.v
  foreach mode {func shift} {
    read_sdc -mode $mode [file dirname $sdc_file]/$mode.sdc
    write_sdc -mode $mode $view_dir/${design}_$mode.sdc
  }
}
