# Layout settings

# Design and kit
set design rangiora_rtx
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt {R L SL} { format %s/lef/asap7sc7p5t_28_%s_1x_220121a.lef $platform_dir $vt }]
set macro_masters {fakeram7_2048x39 fakeram_256x128 fakeram_256x64 fakeram7_64x256}
set macro_lefs [lmap master $macro_masters { format %s/lef/%s.lef $platform_dir $master }]
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054

# Slow corner views (SS, 0.63 V, 100 C)
set slow_libs {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    lappend slow_libs [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]] 0]
  }
}
foreach master $macro_masters {
  lappend slow_libs $platform_dir/lib/NLDM/$master.lib
}
set rc_file $platform_dir/setRC.tcl
set tracks_file $platform_dir/openRoad/make_tracks.tcl

# Inputs and outputs
set netlist_file build/synth/$design.v
if {[info exists ::env(LAYOUT_NETLIST)]} { set netlist_file $::env(LAYOUT_NETLIST) }
set sdc_file constraints/func.sdc
if {[info exists ::env(LAYOUT_SDC)]} { set sdc_file $::env(LAYOUT_SDC) }
set result_dir build/pnr
if {[info exists ::env(LAYOUT_DIR)]} { set result_dir $::env(LAYOUT_DIR) }
set thread_count 8

# Floorplan
set core_utilization 0.56
# The floorplan check holds the layout's utilization at the floorplan to this target
set utilization_target 0.56
set core_aspect 1.15
# The core margin is a whole number of rows, sites and M4 tracks, so that macros
# placed from the core edge keep their pins on tracks.
set core_margin 2.16
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set macro_halo 1.0
set west_strip_width 20.0
set east_strip_width 16.0
set framer_strip_width 36.0
set south_band_height 10.8
# Rows shorter than this beside a macro would get no tap, so they are dropped.
set row_min_width 14.0
set escape_depth_per_pin_density 1.0
set escape_density 30
# About half of the M3, M5 and M7 tracks of a micron, left to the wires that leave a pin channel
set channel_tracks_per_um 30.0
# Each fakeram input needs about 50 ps of hold at every corner.
set hold_buffers_per_input 5
set hold_buffer_master HB1xp67_ASAP7_75t_R

# Pins
set pin_layer_vertical_edges M4
set pin_layer_horizontal_edges M5
set pin_min_distance 3

# Routing
set signal_layers M2-M7
set top_signal_layer M7
set top_supply_layer M7

# Power grid
set rail_width 0.018
set m5_strap_width 0.12
set m5_strap_pitch 5.4
set m6_strap_width 0.288
set m6_strap_pitch 5.4
set m7_strap_width 0.544
set m7_strap_pitch 10.8
# The default M6 to M7 via arrays break the via spacing rule.
set m6_m7_cut_pitch 0.078

# Scan
set scan_flop_pattern {^DFFHQNx([123])_(ASAP7_75t_[A-Z]+)$}
set scan_flop_replacement {SDFHx\1_\2}
set scan_chain_count 16
set scan_chains_per_clock {pclk 1 clk 15}
set async_inputs {rst_n presetn}
set scan_buffer_master BUFx4_ASAP7_75t_R
set scan_enable_fanout 32

# Placement
set port_buffer_master BUFx4_ASAP7_75t_R
set place_density 0.55
set staging_master fakeram7_64x256
set place_routability {-routability_driven}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*}

# Read a stage's database with the slow views and the mode constraints
proc read_stage {name} {
  global slow_libs result_dir sdc_file rc_file thread_count
  set_thread_count $thread_count
  foreach lib $slow_libs { read_liberty $lib }
  read_db $result_dir/$name.odb
  read_sdc $sdc_file
  source $rc_file
}

# Find the ports that switch and have no buffer of their own
# Clock ports are left to the tree, and ports that reach no cell are skipped.
proc unbuffered_ports {} {
  set block [ord::get_db_block]
  set clock_ports [lmap clock [all_clocks] { get_full_name [lindex [get_property $clock sources] 0] }]
  set found {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} continue
    set iterms [$net getITerms]
    if {[llength $iterms] == 0} continue
    set masters [lmap iterm $iterms { [[$iterm getInst] getMaster] getName }]
    if {[llength $iterms] == 1 && [llength [$net getBTerms]] == 1 && [regexp {^BUF} [lindex $masters 0]]} continue
    lappend found [list $bterm $masters]
  }
  return $found
}

# Give every switching port a buffer of its own
# buffer_ports passes over ports under case analysis and tied outputs, and the
# placer's and the later repairs fold port buffers into inverters or put hold
# cells ahead of them, so every stage that repairs calls this after them.
proc buffer_missing_ports {} {
  global port_buffer_master
  set added 0
  foreach entry [unbuffered_ports] {
    lassign $entry bterm masters
    set port [$bterm getName]
    set net [$bterm getNet]
    set name port_buffer_[string map {[ _ ] {}} $port]
    if {[$bterm getIoType] eq "INPUT"} {
      set pins [lmap iterm [$net getITerms] { get_pins [$iterm getName] }]
      insert_buffer -buffer_cell $port_buffer_master -load_pins $pins -buffer_name $name -net_name ${name}_net
    } else {
      insert_buffer -buffer_cell $port_buffer_master -net [get_nets [$net getName]] -buffer_name $name -net_name ${name}_net
    }
    puts "Buffered port $port, at [lsort -unique $masters]"
    incr added
  }
  puts "Added $added port buffers"
}

# A grade's own settings over these
if {[info exists ::env(LAYOUT_SETTINGS)]} {
  source $::env(LAYOUT_SETTINGS)
}
