# Functional mode constraints

# Core clock
# The 1.125 GHz grade sets CORE_PERIOD_PS to 888 for its synthesis, layout
# and sign-off, and the 1.0 GHz releases leave it unset.
set core_period 1000
if {[info exists ::env(CORE_PERIOD_PS)]} {
  set core_period $::env(CORE_PERIOD_PS)
}
create_clock -name clk -period $core_period [get_ports clk]

# APB clock, asynchronous to the core
create_clock -name pclk -period 10000 [get_ports pclk]

# Clock uncertainty
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Scan shift is off in functional mode
set_case_analysis 0 [get_ports scan_enable]
# The reset bypass is off, so the synchronized resets drive the logic
set_case_analysis 0 [get_ports scan_mode]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# Timing grade
source [file join [file dirname [info script]] grade.sdc]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

# The ready signal of each stream port takes the budget of its port, since it
# crosses the same distance to the neighbouring block.

# ACK events
set_input_delay {*}$core_clock -min 0 [get_ports ack_* -filter "direction == input"]
set_input_delay {*}$core_clock -max 450 [get_ports ack_* -filter "direction == input"]
set_output_delay {*}$core_clock -min 0 [get_ports ack_ready]
set_output_delay {*}$core_clock -max 450 [get_ports ack_ready]

# Record and completion appends
set_input_delay {*}$core_clock -min 0 [get_ports rec_* -filter "direction == input"]
set_input_delay {*}$core_clock -max 400 [get_ports rec_* -filter "direction == input"]
set_output_delay {*}$core_clock -min 0 [get_ports rec_ready]
set_output_delay {*}$core_clock -max 400 [get_ports rec_ready]

# Fetch requests
set_output_delay {*}$core_clock -min 0 [get_ports fch_* -filter "direction == output"]
set_output_delay {*}$core_clock -max 450 [get_ports fch_* -filter "direction == output"]
set_input_delay {*}$core_clock -min 0 [get_ports fch_ready]
set_input_delay {*}$core_clock -max 450 [get_ports fch_ready]

# Payload
set_input_delay {*}$core_clock -min 0 [get_ports pay_* -filter "direction == input"]
set_input_delay {*}$core_clock -max 550 [get_ports pay_* -filter "direction == input"]
set_output_delay {*}$core_clock -min 0 [get_ports pay_ready]
set_output_delay {*}$core_clock -max 550 [get_ports pay_ready]

# Framed stream
set_output_delay {*}$core_clock -min 0 [get_ports frm_* -filter "direction == output"]
set_output_delay {*}$core_clock -max 500 [get_ports frm_* -filter "direction == output"]
set_input_delay {*}$core_clock -min 0 [get_ports frm_ready]
set_input_delay {*}$core_clock -max 500 [get_ports frm_ready]

# Completions
set_output_delay {*}$core_clock -min 0 [get_ports cpl_* -filter "direction == output"]
set_output_delay {*}$core_clock -max 400 [get_ports cpl_* -filter "direction == output"]
set_input_delay {*}$core_clock -min 0 [get_ports cpl_ready]
set_input_delay {*}$core_clock -max 400 [get_ports cpl_ready]

# APB
set_input_delay {*}$apb_clock -min 0 [get_ports apb_* -filter "direction == input"]
set_input_delay {*}$apb_clock -max 4000 [get_ports apb_* -filter "direction == input"]
set_output_delay {*}$apb_clock -min 0 [get_ports apb_* -filter "direction == output"]
set_output_delay {*}$apb_clock -max 4000 [get_ports apb_* -filter "direction == output"]

# Scan data pins
# They have no function in this mode, but keep the shift mode's share of 40%
# of their chain's clock so that the chain ends stay constrained. Chain 0
# shifts on pclk.
set core_scan_in {}
set core_scan_out {}
for {set chain 1} {$chain < 16} {incr chain} {
  lappend core_scan_in {*}[get_ports "scan_in\[$chain\]"]
  lappend core_scan_out {*}[get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_clock -min 0 $core_scan_in
set_input_delay {*}$core_clock -max 400 $core_scan_in
set_output_delay {*}$core_clock -min 0 $core_scan_out
set_output_delay {*}$core_clock -max 400 $core_scan_out
set_input_delay {*}$apb_clock -min 0 [get_ports {scan_in[0]}]
set_input_delay {*}$apb_clock -max 4000 [get_ports {scan_in[0]}]
set_output_delay {*}$apb_clock -min 0 [get_ports {scan_out[0]}]
set_output_delay {*}$apb_clock -max 4000 [get_ports {scan_out[0]}]

# Asynchronous reset pins
# Each reset pin is timed from its own clock's edge only so that the bounds
# below have a start. The pins have no phase to either clock.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock pclk 0 [get_ports presetn]
# The core reset pin reaches only its two-flop synchronizer. Bound the wire to
# one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# No hold check on the core reset pin, which is asynchronous
set_false_path -hold -from [get_ports rst_n]
# The APB reset pin reaches only its two-flop synchronizer, bounded as the core reset
set_max_delay $core_period -ignore_clock_latency -from [get_ports presetn]
# No hold check on the APB reset pin, which is asynchronous
set_false_path -hold -from [get_ports presetn]

# Clock domain crossings
source [file join [file dirname [info script]] crossings.sdc]
