# Layout picture

source flow/settings.tcl

set stage 3_place
if {[info exists ::env(LAYOUT_PICTURE_STAGE)]} { set stage $::env(LAYOUT_PICTURE_STAGE) }

# Read the layout
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $result_dir/$stage.def

# Show cell density over the macros, with the M4 and M5 pins and no wires
# A routed stage shows its signal wires on M2 to M7 instead.
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
if {$stage eq "3_place"} {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Layers/M4" visible true
  gui::set_display_controls "Layers/M5" visible true
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  gui::set_heatmap Placement GridX 4
  gui::set_heatmap Placement GridY 4
} else {
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  foreach layer {M2 M3 M4 M5 M6 M7} { gui::set_display_controls "Layers/$layer" visible true }
}

# Save the whole die, a thousand pixels high unless asked otherwise
set height 1000
if {[info exists ::env(LAYOUT_PICTURE_HEIGHT)]} { set height $::env(LAYOUT_PICTURE_HEIGHT) }
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $dbu} }]
save_image -area $area -resolution [expr {[lindex $area 3] / double($height)}] $result_dir/$stage.png
