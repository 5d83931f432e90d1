# Layout settings of the 1.125 GHz grade

# Floorplan
# The grade keeps the die, core and pins of release 1.3, so that the chip
# floorplan keeps its slot. Utilization is reported, not used to size the core.
set core_fixed {258.984 297.810}
set pins_def $::env(LAYOUT_PINS_DEF)

# Hold repair on global and detailed routes
# Hold repair pads only the ends that miss the hold margin, and setup is
# repaired again after it. Padded further, the payload input bits took two
# or three delay cells each in runs fast_trial_1 and fast_trial_2, up to
# 57 ps of hold slack at FF that the routed timing then read as setup misses
# of 41 to 44 ps at SS.
set eco_hold_missed_only 1
set setup_after_hold 1

# Timing ECO rounds
# The repair times the nets that it reroutes from estimates. In run
# fast_trial_4 the routed design met setup by the ECO's own figures and then
# missed by 40 ps on extraction, at a delay cell that hold repair had put on a
# payload input, so a second round repairs on the new extraction.
set eco_rounds 2

# Setup margin of the timing ECO, and port buffers
# The ECO aims 10 ps past zero, since fast_trial_5 met setup by 0.2 ps, and
# the ports take SLVT buffers, since the RVT buffer was 51 ps of that path
# (fast_trial_6).
set routed_setup_margin 10
set port_buffer_master BUFx4_ASAP7_75t_SL

# Hold margin of the repairs, set after the late settings
# With 5 ps the ECO padded 300 ends that met hold, and the payload input bits
# among them missed setup by 36 ps (fast_trial_3). With 2 ps, sign-off read
# +0.7 ps of hold at FF on a payload input bit and +16.7 ps of setup at SS
# (signoff_fast_1).
if {[info exists hold_margin]} {
  set hold_margin 2
}

# Spare cells
# The grade's tree was built with ECO 1's tag registers in place, so no leaf
# carries sinks added after it. A pclk spare register behind an APB register
# gate could serve no fix while a command is busy, so pclk spares take
# ungated leaves alone.
set added_sink_pattern ""
set pclk_spares_ungated 1

# Start a register cover cluster at the nearest leaf with room
# The grade's worst-covered clk register, a head table register in the
# channel between record banks 0 and 1, hangs on a leaf that its row's clock
# gate drives directly, and no leaf within 5 um of it can take spares.
set cover_at_free_sink 1
