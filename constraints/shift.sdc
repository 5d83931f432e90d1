# Scan shift mode constraints

# Core clock at the tester's shift rate
create_clock -name clk -period 10000 [get_ports clk]

# APB clock at the tester's shift rate
create_clock -name pclk -period 10000 [get_ports pclk]

# Clock uncertainty
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Scan flops take their scan input in this mode
set_case_analysis 1 [get_ports scan_enable]
# The reset pins drive the reset logic directly, so the tester controls it
set_case_analysis 1 [get_ports scan_mode]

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

# Chain 0 holds the APB registers and shifts on pclk. Chains 1 to 15 shift on clk.
set core_scan_in {}
set core_scan_out {}
for {set chain 1} {$chain < 16} {incr chain} {
  lappend core_scan_in {*}[get_ports "scan_in\[$chain\]"]
  lappend core_scan_out {*}[get_ports "scan_out\[$chain\]"]
}

# Core inputs, the reset pin among them, at 40% of the shift period
set core_inputs [get_ports {ack_* rec_* pay_* fch_* frm_* cpl_* rst_n} -filter "direction == input"]
set_input_delay {*}$core_clock -min 0 [concat $core_inputs $core_scan_in]
set_input_delay {*}$core_clock -max 4000 [concat $core_inputs $core_scan_in]

# Core outputs
set core_outputs [get_ports {ack_* rec_* pay_* fch_* frm_* cpl_*} -filter "direction == output"]
set_output_delay {*}$core_clock -min 0 [concat $core_outputs $core_scan_out]
set_output_delay {*}$core_clock -max 4000 [concat $core_outputs $core_scan_out]

# APB inputs, the reset pin among them
set apb_inputs [get_ports {apb_* presetn scan_in[0]} -filter "direction == input"]
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_input_delay {*}$apb_clock -max 4000 $apb_inputs

# APB outputs
set apb_outputs [get_ports {apb_* scan_out[0]} -filter "direction == output"]
set_output_delay {*}$apb_clock -min 0 $apb_outputs
set_output_delay {*}$apb_clock -max 4000 $apb_outputs

# Clock domain crossings
source [file join [file dirname [info script]] crossings.sdc]
