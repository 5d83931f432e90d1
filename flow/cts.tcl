# Clock tree

source flow/settings.tcl
source flow/late_settings.tcl
source $::env(LAYOUT_HOOKS)
read_corners 3_place 0
set_dont_use $dont_use_cells

# Time clock wires as M5, where the trunk runs
set_wire_rc -clock -layer M5

# Build the trees from SLVT buffers, with the SRAM clock pins on the register tree
# LVT buffers put the latest register 360 ps behind the clock pin at the slow
# corner with the aging derate, over the 350 ps limit, and SLVT buffers about
# 300 ps, for under a thousand SLVT cells. The SRAM pins stay connected, since
# the tree builder gives each SRAM a leaf buffer of its own among the
# registers' leaves. Taken off and hung back on after the tree, they landed
# 70 ps after the registers and broke the clock slew limit.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -apply_ndr none \
  {*}[clock_tree_options $clock_max_skew]
report_cts

# Give the trunk nets double spacing
# The kit's cuts and width table take no wider metal, so the router would
# narrow a double-width rule back to the least width.
create_ndr -name clock_trunk -spacing *2
set trunk_nets [clock_trunk_nets]
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "Gave [llength $trunk_nets] trunk nets the rule clock_trunk"

# Time the tree
estimate_parasitics -placement
report_clock_latency
report_clock_skew

# Read the constraints again, so that port budgets count from the built tree
set ::clock_tree_built 1
read_sdc $sdc_file

# Repair setup at both corners
# Hold waits for the global routes, which move many ends by a few ps from
# what the placement gives.
repair_design
repair_timing -setup -setup_margin $setup_margin
buffer_missing_ports
detailed_placement
check_placement

# Report the repaired tree
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $result_dir/4_cts.odb
