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
set spef_file $view_dir/${design}_$corner.spef
extract_wires $spef_file

# Name the corner in the header of the parasitics
set input [open $spef_file]
set output [open $spef_file.part w]
set named 0
while {!$named && [gets $input line] >= 0} {
  if {[string match {\*DESIGN_FLOW *} $line]} {
    append line " \"CORNER $corner\""
    set named 1
  }
  puts $output $line
}
if {!$named} { error "no *DESIGN_FLOW line in $spef_file" }
fconfigure $input -translation binary
fconfigure $output -translation binary
fcopy $input $output
close $input
close $output
file rename -force $spef_file.part $spef_file

# Write the timing model of the functional mode, with and without the grade
# The model writer puts set_timing_derate into the checks (setup, hold, period
# and pulse width) but leaves it out of clock-to-output and port-to-port
# delays. The model with the grade is shifted table by table below, and the one
# without it is kept to cross-check the figures that the shifts come from.
write_timing_model -library_name ${design}_$corner $result_dir/${design}_$corner.model.lib
unset_timing_derate
write_timing_model -library_name ${design}_$corner $result_dir/${design}_$corner.plain.lib

# Read the first and last index of every delay and check table in the model
# The first index of an arc is the transition at its related pin, the second
# the transition (checks) or the load (delays) at its own pin.
set templates {}
set arcs {}
set channel [open $result_dir/${design}_$corner.model.lib]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*lu_table_template\((\w+)\)} $line -> template]} {
    dict set templates $template {}
  } elseif {[regexp {^\s*index_([12])\("([^"]*)"\)} $line -> axis values]} {
    set numbers [split $values ,]
    dict set templates $template $axis [list [lindex $numbers 0] [lindex $numbers end]]
  } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
  } elseif {[regexp {^\s*timing\(\)} $line]} {
    lassign {"" "" late -} related type arc sense
  } elseif {[regexp {^\s*related_pin : "([^"]+)"} $line -> related]} {
  } elseif {[regexp {^\s*timing_sense : (\w+)} $line -> sense]} {
  } elseif {[regexp {^\s*timing_type : (\w+)} $line -> type]} {
  } elseif {[regexp {^\s*sdf_cond\s*:} $line]} {
    set arc early
  } elseif {[regexp {^\s*(cell|rise|fall)_(rise|fall|constraint)\((\w+)\)} $line -> first second template]} {
    switch $type {
      setup_rising - recovery_rising { set kind setup }
      hold_rising - removal_rising { set kind hold }
      rising_edge - combinational { set kind $arc }
      default { continue }
    }
    set edge [expr {$first eq "cell" ? $second : $first}]
    if {![dict exists $templates $template 1] || ![dict exists $templates $template 2]} {
      error "table $template of $pin from $related has no two indices"
    }
    set key [list $pin $related $kind $sense]
    if {[dict exists $arcs $key $edge]} { error "two $edge tables for $key" }
    dict set arcs $key $edge [list [dict get $templates $template 1] [dict get $templates $template 2]]
  }
}
close $channel

# Collect the corner values of each port's transition and load
set slew_points {}
set load_points {}
dict for {key tables} $arcs {
  lassign $key pin related kind sense
  dict for {edge indices} $tables {
    dict lappend slew_points $related [lindex $indices 0]
    if {$kind in {setup hold}} {
      dict lappend slew_points $pin [lindex $indices 1]
    } else {
      dict lappend load_points $pin [lindex $indices 1]
    }
  }
}
foreach name {slew_points load_points} {
  dict for {port found} [set $name] {
    lassign [lindex $found 0] low high
    foreach pair $found {
      if {abs([lindex $pair 0] - $low) > 0.01 || abs([lindex $pair 1] - $high) > 0.01} {
        error "$port has tables with corners $pair and $low $high"
      }
    }
    dict set $name $port [list $low $high]
  }
}

# Time each port from an ideal clock edge, with no reference pin
set clock_ports [get_ports {clk pclk}]
set data_inputs {}
foreach port [get_ports -filter "direction == input"] {
  if {[lsearch -exact $clock_ports $port] < 0} { lappend data_inputs $port }
}
set data_outputs [get_ports -filter "direction == output"]
set port_clocks {}
foreach port [concat $data_inputs $data_outputs] {
  set name [get_name $port]
  set clock clk
  if {[string match apb_* $name] || $name in {presetn scan_in[0] scan_out[0]}} { set clock pclk }
  dict set port_clocks $name $clock
  if {[get_property $port direction] eq "input"} {
    set_input_delay 0 -clock $clock $port
  } else {
    set_output_delay 0 -clock $clock $port
  }
}

# Leave the clock uncertainty out, as the model does
set_clock_uncertainty 0 [all_clocks]

# Time the reset inputs as plain setup checks, as the model does
# The model writer leaves out their maximum delay, which ignores the clock
# latency, so the slack under it would not compare with the model's arcs.
unset_path_exceptions -from [get_ports $async_inputs]

# List the port-to-port arcs by input
set port_pairs {}
dict for {key tables} $arcs {
  lassign $key pin related kind sense
  if {[dict exists $port_clocks $related]} { dict lappend port_pairs $related $pin }
}
dict for {input outputs} $port_pairs { dict set port_pairs $input [lsort -unique $outputs] }

# Time every port at four settings of the clock transitions, the data input
# transitions and the output loads
# Each pair of the three meets in all four of its corners, so each kind of arc
# (clock and data transition for checks, clock transition and load for clock
# to output, data transition and load for port to port) sees its four corner
# points. The model's load index counts the output pin's own capacitance, so
# the load set outside the port is the index less its first value.
set settings {{0 0 0} {0 1 1} {1 0 1} {1 1 0}}
proc time_settings {grade} {
  global settings slew_points load_points port_clocks port_pairs data_inputs data_outputs slacks arrivals
  set ports [dict create]
  foreach port [get_ports *] { dict set ports [get_name $port] $port }
  foreach setting $settings {
    lassign $setting clock_level data_level load_level
    dict for {name points} $slew_points {
      set level [expr {[dict exists $port_clocks $name] ? $data_level : $clock_level}]
      set_input_transition [lindex $points $level] [dict get $ports $name]
    }
    dict for {name points} $load_points {
      set_load [expr {[lindex $points $load_level] - [lindex $points 0]}] [dict get $ports $name]
    }

    # Read the register paths' slacks at every port, each edge apart
    set_false_path -from $data_inputs -to $data_outputs
    dict for {name clock} $port_clocks {
      set values {}
      foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
        set value [get_property [dict get $ports $name] $property]
        if {![string is double -strict $value] || abs($value) > 1e20} { set value none }
        lappend values $value
      }
      dict set slacks $grade $setting $name $values
    }
    unset_path_exceptions -from $data_inputs -to $data_outputs

    # Read the port-to-port arrivals, for each pair of ports and each pair of edges
    dict for {input outputs} $port_pairs {
      set targets [lmap name $outputs { dict get $ports $name }]
      foreach delay {max min} {
        foreach from {rise fall} {
          foreach to {rise fall} {
            foreach end [find_timing_paths -${from}_from [dict get $ports $input] -${to}_to $targets -path_delay $delay \
                           -endpoint_path_count 1 -group_path_count [llength $targets]] {
              set output [get_full_name [get_property $end endpoint]]
              dict set arrivals $grade $setting $input $output $delay $from $to [get_property $end arrival]
            }
          }
        }
      }
    }
  }
}

# Time the ports without the grade, then with it
set slacks {}
set arrivals {}
time_settings plain
source $model_sdc_dir/grade.sdc
time_settings graded

# Write each arc's graded and plain figure at the corners of its tables, in the model's terms
# A check is the period less the setup slack, or the hold slack negated. A
# clock-to-output delay is the period less the setup slack, or the hold slack.
# A port-to-port delay is the arrival from the input edges that its sense names.
set channel [open $result_dir/${design}_$corner.points.tsv w]
puts $channel "# pin related arc sense edge index_1 index_2 graded_ps plain_ps"
dict for {key tables} $arcs {
  lassign $key pin related kind sense
  set port_to_port [dict exists $port_clocks $related]
  if {!$port_to_port} { set period [get_property [get_clocks [dict get $port_clocks $pin]] period] }
  dict for {edge indices} $tables {
    lassign $indices first second
    foreach i {0 1} {
      foreach j {0 1} {
        if {$port_to_port} {
          set setting [lsearch -inline -glob $settings "* $i $j"]
        } elseif {$kind in {setup hold}} {
          set setting [lsearch -inline -glob $settings "$i $j *"]
        } else {
          set setting [lsearch -inline -glob $settings "$i * $j"]
        }
        set figures {}
        foreach grade {graded plain} {
          if {$port_to_port} {
            set delay [expr {$kind eq "late" ? "max" : "min"}]
            switch $sense {
              positive_unate { set sources [list $edge] }
              negative_unate { set sources [expr {$edge eq "rise" ? "fall" : "rise"}] }
              default { set sources {rise fall} }
            }
            set found {}
            foreach from $sources {
              if {[dict exists $arrivals $grade $setting $related $pin $delay $from $edge]} {
                lappend found [dict get $arrivals $grade $setting $related $pin $delay $from $edge]
              }
            }
            set figure none
            if {[llength $found]} { set figure [tcl::mathfunc::$delay {*}$found] }
          } else {
            lassign [dict get $slacks $grade $setting $pin] setup_rise setup_fall hold_rise hold_fall
            set setup [set setup_$edge]
            set hold [set hold_$edge]
            switch $kind {
              setup { set figure [expr {$setup eq "none" ? "none" : $period - $setup}] }
              hold { set figure [expr {$hold eq "none" ? "none" : -$hold}] }
              late { set figure [expr {$setup eq "none" ? "none" : $period - $setup}] }
              early { set figure $hold }
            }
          }
          lappend figures [expr {$figure eq "none" ? "none" : [format %.3f $figure]}]
        }
        puts $channel [join [list $pin $related $kind $sense $edge [lindex $first $i] [lindex $second $j] {*}$figures] \t]
      }
    }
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
