# Global placement

source flow/settings.tcl
read_stage 2_3_scan_swap
set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells

# Buffer the ports, so that each port sees one cell of known drive and load
buffer_ports
buffer_missing_ports

# Thin out the cells in front of dense macro pin edges, so that the pins' wires can spread
# The depth follows the pins per micron of edge. The zones are removed after global placement,
# since legalization refuses the taps under them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set zones {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set pins [llength [lmap mterm [$master getMTerms] { if {[$mterm getSigType] eq "SIGNAL"} { set mterm } else continue }]]
  set depth [expr {$pins / ([$master getHeight] / double($dbu)) * $escape_depth_per_pin_density}]
  if {$depth <= $macro_halo} continue
  set box [$inst getBBox]
  set y1 [expr {[$box yMin] / double($dbu)}]
  set y2 [expr {[$box yMax] / double($dbu)}]
  if {[$inst getOrient] eq "MY"} {
    set x1 [expr {[$box xMax] / double($dbu) + $macro_halo}]
    set x2 [expr {min([$box xMax] / double($dbu) + $depth, [$core xMax] / double($dbu))}]
  } else {
    set x1 [expr {max([$box xMin] / double($dbu) - $depth, [$core xMin] / double($dbu))}]
    set x2 [expr {[$box xMin] / double($dbu) - $macro_halo}]
  }
  lappend zones [create_blockage -region [list $x1 $y1 $x2 $y2] -max_density $escape_density]
}

# Keep logic out of the band under the staging pair
# The placer drew the read data multiplexers there, between the pair's pin edge
# and the payload pins, and the read data wires then turned the macro's lower
# corner over it on M6, where global routing overflowed. The soft blockage stays
# for the later repairs, and the band keeps its tracks for the payload pins.
set staging [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $staging_master} { set inst } else continue
}]
set x1 [tcl::mathfunc::min {*}[lmap inst $staging { [$inst getBBox] xMin }]]
set x2 [tcl::mathfunc::max {*}[lmap inst $staging { [$inst getBBox] xMax }]]
set y2 [tcl::mathfunc::min {*}[lmap inst $staging { [$inst getBBox] yMin }]]
create_blockage -soft -region [list [expr {$x1 / double($dbu) - $macro_halo}] [expr {[$core yMin] / double($dbu)}] \
  [expr {$x2 / double($dbu) + $macro_halo}] [expr {$y2 / double($dbu)}]]

# Place for timing and routes
global_placement -timing_driven {*}$place_routability -density $place_density
foreach zone $zones { odb::dbBlockage_destroy $zone }
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

write_db $result_dir/3_1_global_place.odb
