# Layout picture

source flow/settings.tcl

set stage 3_place
if {[info exists ::env(LAYOUT_PICTURE_STAGE)]} { set stage $::env(LAYOUT_PICTURE_STAGE) }

# Read the layout
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $result_dir/$stage.def

# Show cell density over the macros, with the M4 and M5 pins and no wires
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/M4" visible true
gui::set_display_controls "Layers/M5" visible true
gui::set_display_controls "Heat Maps/Placement Density" visible true
gui::set_heatmap Placement GridX 4
gui::set_heatmap Placement GridY 4

# Save the whole die, about a thousand pixels high
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $dbu} }]
save_image -area $area -resolution [expr {[lindex $area 3] / 1000.0}] $result_dir/$stage.png
