# Settings after placement

# Fast corner views (FF, 0.77 V, 0 C), with the macros' typical views at both corners
set fast_libs {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    lappend fast_libs [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_FF_nldm_2*.lib*]] 0]
  }
}
foreach master $macro_masters {
  lappend fast_libs $platform_dir/lib/NLDM/$master.lib
}
set rc_rules $platform_dir/rcx_patterns.rules

# Clock tree
set clock_trunk_layers M5-M7
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_max_skew 40
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# Timing repair
# Sign-off read the slew behind a hold delay cell 10% above the flow's own, so
# that much of the slew limit is kept in hand, also after hold repair.
set setup_margin 10
set hold_margin 5
set slew_margin 10
set routed_setup_margin 0

# Routing capacity kept back for the detailed router, lower layers first
# M5 to M7 see few pin accesses, so they keep less in hand.
set routing_adjustments {M2-M4 0.25 M5-M7 0.15}

# Fill, in each threshold flavour, since a gap takes fill of its neighbours' implant
set fill_cells {}
foreach flavour {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}

# Read a stage's database at the slow and fast corners with the mode constraints
# The grade's aging derate follows SIGNOFF_CORNER, which is unset here, so the
# fast corner also gets the slow late cell derate. That only adds pessimism to
# hold at the fast corner, through the late capture clock. Behind the tree the
# port budgets count from the registers' mean clock arrival.
proc read_corners {name {tree_built 1}} {
  global slow_libs fast_libs result_dir sdc_file rc_file thread_count signal_layers clock_trunk_layers
  set_thread_count $thread_count
  define_corners slow fast
  foreach lib $slow_libs { read_liberty -corner slow $lib }
  foreach lib $fast_libs { read_liberty -corner fast $lib }
  read_db $result_dir/$name.odb
  set ::clock_tree_built $tree_built
  read_sdc $sdc_file
  if {$tree_built} { set_propagated_clock [all_clocks] }

  # Leave the scan enable free, since repairs pass over nets that case analysis
  # holds constant, and sign-off holds the scan enable tree to the slew limit.
  unset_case_analysis [get_ports scan_enable]
  source $rc_file
  set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
}

# Find the output through which a clock passes a buffer, inverter or clock gate
proc clock_output_of {iterm} {
  set inst [$iterm getInst]
  set name [[$inst getMaster] getName]
  if {[regexp {^ICG} $name] && [[$iterm getMTerm] getName] eq "CLK"} { return [$inst findITerm GCLK] }
  if {[regexp {^(BUF|INV|CKINV)} $name]} { return [$inst findITerm Y] }
  return ""
}

# Find the trunk nets of every clock, those that reach no register or SRAM clock pin
proc clock_trunk_nets {} {
  set block [ord::get_db_block]
  set trunk {}
  foreach clock [all_clocks] {
    set port [get_full_name [lindex [get_property $clock sources] 0]]
    set queue [list [[$block findBTerm $port] getNet]]
    while {[llength $queue]} {
      set queue [lassign $queue net]
      set leaf 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set output [clock_output_of $iterm]
        if {$output eq ""} {
          set leaf 1
        } elseif {[$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
      if {!$leaf} { lappend trunk $net }
    }
  }
  return $trunk
}

# Give the cut layers the kit's via resistance before extraction
# The technology LEF states none, so extraction would take the vias as free.
# The figures come from the platform's estimates, in kilohms a cut.
proc set_cut_resistances {} {
  global rc_file
  set tech [ord::get_db_tech]
  set channel [open $rc_file]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
      [$tech findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
    }
  }
  close $channel
}

# Extract the routed wires into a SPEF file and time with it
proc extract_wires {spef} {
  global rc_rules
  set_cut_resistances
  extract_parasitics -ext_model_file $rc_rules
  write_spef $spef
  read_spef $spef
}

# A grade's own settings over these
if {[info exists ::env(LAYOUT_SETTINGS)]} {
  source $::env(LAYOUT_SETTINGS)
}
