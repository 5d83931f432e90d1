# Congestion map of a globally routed stage
# The database keeps no global routes, so the open tool routes the stage's
# DEF again with the flow's layers and adjustments, and the map shows each
# gcell's use of its tracks over the cells and macros. Its routes are its
# own, close to the router's but not the same.

source flow/settings.tcl
source flow/late_settings.tcl
set stage $::env(LAYOUT_PICTURE_STAGE)
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $result_dir/$stage.def
source $tracks_file

set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
foreach {layers adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_iterations 100 -allow_congestion

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true

set height 1000
if {[info exists ::env(LAYOUT_PICTURE_HEIGHT)]} { set height $::env(LAYOUT_PICTURE_HEIGHT) }
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $dbu} }]
save_image -area $area -resolution [expr {[lindex $area 3] / double($height)}] $result_dir/${stage}_congestion.png
