# Layout settings of release 3.1, the repair in release 3.0's outline

# Release 3.0's settings
source [file join [file dirname [info script]] settings_compact.tcl]

# Floorplan
# The core is release 3.0's, so that the die, pins and macro places stay
# those of the slot, and utilization at the floorplan rises above 65% with
# the repair's cells. The die is the core with the 1.x margin.
set core_fixed {227.664 291.330}

# Pins: written in release 1.3's order as in release 3.0, and held by the
# floorplan check to the places of release 3.0's floorplan
set pins_def $::env(LAYOUT_PINS_DEF)

# Routing capacity kept back on M6
# M6 is the only horizontal layer over the macros, which block M1 to M4.
# With the repair's cells, global routing left gcell edges over capacity
# where wires cross the west edge of a macro: 6 at the completion ring and,
# with the ring's channel thinned out, 4 at record bank 0 (runs
# repair_trial_1 and repair_trial_2). M6 keeps 5% in hand instead of 15%.
set routing_adjustments {M2-M4 0.25 M5 0.15 M6 0.05 M7 0.15}

# Spare registers on each ungated pclk leaf: four instead of two
# The repair's pclk tree has two ungated leaves, of 4 and 6 registers, where
# release 3.0's had more, and pclk spare registers take ungated leaves alone,
# so the second of the register cover's pclk clusters found no leaf with room.
set pclk_sinks_per_leaf 4

# Longest scan chain with the spare registers: 1,432 flops instead of 1,374
# The repair's 1,121 more registers give 1,418 or 1,419 flops on each clk
# chain before the spares, longer than 1.1's longest chain, which bounds the
# earlier layouts; the spares' two registers a cluster add about seven more.
set longest_chain 1432
