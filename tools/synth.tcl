# Block synthesis

# Take the run's words from make
lassign $argv out_dir top include_dir macros
set sources [lrange $argv 4 end]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set_thread_count 4
puts "synth: $top from [llength $sources] files into $out_dir"

# Read the slow corner, LVT first so that it sets the units and gives the flops
foreach group {SEQ INVBUF SIMPLE AO OA} {
  read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib*] 0]
}

# Allow SLVT for logic, so that flops and clock gates stay LVT
foreach group {INVBUF SIMPLE AO OA} {
  read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_SLVT_SS_nldm_*.lib*] 0]
}

# Read the macros last, since their views are in ns
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}

# Read the layers for wire estimates
read_lef -tech $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $macros {
  read_lef $platform_dir/lef/$macro.lef
}

# Bar cells that scan insertion or layout cannot take
# DFFHQx4, the falling-edge and the set/reset flops have no scan twin. Scan
# flops come from the layout's swap and clock gates only from the RTL, and the
# fractional-drive cells crowd the pins.
set_dont_use {
  DFFHQx4_ASAP7_75t_* DFFL*_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_*
  SDF*_ASAP7_75t_* DHL*_ASAP7_75t_* DLL*_ASAP7_75t_* ICG*_ASAP7_75t_*
  *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# Keep every register of the RTL, under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -no_loops

# Group the cells by unit, with logic still optimised across the borders
set_keep_hierarchy -all -across

# Keep the synchronizers whole, so that the reset bypass stays one gate that
# case analysis can switch and no logic joins a synchronizer chain
set_keep_hierarchy rtx_reset_sync rtx_sync2

# Read the design and its functional constraints
read_rtl -top $top -include $include_dir {*}$sources
read_sdc -read_dir /opt/signoff constraints/func.sdc

# Synthesize, keeping the stages for the equivalence check
synthesize -stages $out_dir/stages
write_netlist -flat -paths $out_dir/$top.v

# Write the reports
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 10 > $out_dir/paths.txt
report_self_check > $out_dir/self_check.txt

# Count cells by unit and threshold
set units {}
set slvt 0
set total 0
foreach cell [get_cells *] {
  set path [split [get_full_name $cell] /]
  set unit top
  if {[llength $path] > 1} {
    set unit [lindex $path 0]
  }
  dict incr units $unit
  incr total
  if {[string match *_ASAP7_75t_SL [get_property $cell ref_name]]} {
    incr slvt
  }
}
set share [expr {100.0 * $slvt / $total}]
set lines [list "unit cells"]
foreach unit [lsort [dict keys $units]] {
  lappend lines "$unit [dict get $units $unit]"
}
lappend lines "total $total"
lappend lines [format "slvt %d %.1f%%" $slvt $share]
set channel [open $out_dir/units.txt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]

# Hold the SLVT share to its target
if {$share > 35.0} {
  puts "synth: SLVT share [format %.1f $share]% is over the 35% target"
  exit 1
}
