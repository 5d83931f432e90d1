# Layout settings of release 3.0, the compact outline

# Floorplan
# The core is sized from 65% utilization at the floorplan, counted as the 1.x
# floorplan counts it (cells with scan flops, taps and macros), and the die is
# the core with the 1.x margin. A core 1.28 times as tall as it is wide keeps
# the 1.x columns: the record banks over the south band under the scoreboard
# and coarse index pairs, and the staging macros under the completion ring.
set core_utilization 0.65
set utilization_target 0.65
set core_aspect 1.28
set die_area_goal 68800

# The ring's east strip carries only the completion pins' logic, since the
# framed stream pins sit below the ring, so it gives the options macro's pin
# channel the width that the narrower core takes.
set east_strip_width 10.0

# Pins: release 1.3's, in its order along each edge, on the layer, shape and
# inset of 1.3, each run of pins spread over a stretch of its edge chosen for
# this arrangement, in die coordinates. Tracks are the pin layers' offset and
# pitch from the kit's track file: M4 on the west and east edges, M5 on the
# south and north edges.
set pin_order_def $::env(LAYOUT_PIN_ORDER_DEF)
set pin_track_vertical_edges {0.012 0.048}
set pin_track_horizontal_edges {0.012 0.048}
set pin_stretches {
  west {
    {^rec_}          {$edge_gap}                {$middle - 1.2 - $edge_gap}
    {^(rst_n|clk)$}  {$middle - 1.2}            {$middle}
    {^ack_}          {$middle + $edge_gap}      {$die_top - $edge_gap}
  }
  south {
    {^fch_}          {$core_margin + $west_strip_width}  {$core_margin + $banks_east - 2 * $macro_halo}
    {^pay_}          {$core_margin + $banks_east}        {$die_right - $edge_gap}
  }
  east {
    {^frm_}          {$edge_gap}                         {$core_margin + $ring_bottom - $macro_halo}
    {^cpl_}          {$core_margin + $ring_bottom + $macro_halo}  {$die_top - $edge_gap}
  }
  north {
    {^(apb_|scan_|pclk$|presetn$)}  {$core_margin + $table_east}  {$core_margin + $ring_west}
  }
}

# Spare cells, with release 2.0's settings
# The tree is built with ECO 1's tag registers in place, so no leaf carries
# sinks added after it; pclk spare registers take ungated leaves alone; and a
# register cover cluster may start at the nearest leaf with room.
set added_sink_pattern ""
set pclk_spares_ungated 1
set cover_at_free_sink 1

# Cells between the record banks and the table pairs at most 40% dense in
# global placement
# The wires between the west and the east of the block cross the 29.9 um gap
# over the banks' top edge, where M2 and M4 cannot cross the banks. With the
# placer's density there, global routing overflowed on 5 gcell edges just
# above bank 1 in run compact_2; at 40% it left none (run compact_trial_2),
# and at 30% it overflowed beside the staging macros and the ring instead.
set bank_gap_density 40

# Port buffers and the timing ECO
# In run compact_1 the routed design met setup by 1.1 ps after the ECO, on a
# payload input bit into the framer's beat register: the RVT port buffer was
# 47 ps of that path, and the ECO, which aims at zero, met by its own
# estimates only. As in release 2.0, the ports take SLVT buffers and the ECO
# aims 10 ps past zero in two rounds, each on a new extraction; the worst
# class then met by 40.6 ps at SS on the finished layout (compact_trial_3).
set port_buffer_master BUFx4_ASAP7_75t_SL
set routed_setup_margin 10
set eco_rounds 2

# Synchronizer stages together
# Each synchronizer's first stage is placed at its second stage after global
# placement, and the legalizer takes it to the nearest free site. The placer
# put the first stages by their sources in the other clock: in run compact_1
# the core reset state's first stage into pclk sat at (17.2, 159.6) um by the
# west pins, 236 um from its second stage, and the completion overrun's at
# (54.3, 188.2) um, where no pclk leaf could give it a spare register.
set synchronizer_first_stages {*.sync_meta$_DFF_P_ *.overrun_meta_n$_DFF_P_}

# Threads: 8, or fewer for a floorplan trial run beside other jobs
if {[info exists ::env(LAYOUT_THREADS)]} {
  set thread_count $::env(LAYOUT_THREADS)
}
