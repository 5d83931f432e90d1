# Layout picture of an ECO, with the cells that it added marked

source flow/settings.tcl

# Read the layout
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $result_dir/6_final.def

# Show the cells and macros without wires, and the added cells highlighted
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
set channel [open $result_dir/5_3_eco_cells.txt]
set added [split [string trim [read $channel]] \n]
close $channel
# Spare cells take a colour of their own, apart from repair buffers
set spares 0
foreach name $added {
  set group [string match spare_* $name]
  incr spares $group
  select -type Inst -name [string map {\\ ? [ ? ] ?} $name] -highlight $group
}
puts "Marked [llength $added] added cells, $spares of them spares"

# Highlight the wires of the nets that a change made, where a pattern names them
if {[info exists ::env(LAYOUT_PICTURE_NETS)]} {
  gui::set_display_controls "Nets/Signal" visible true
  set nets [lmap net [[ord::get_db_block] getNets] { if {[string match $::env(LAYOUT_PICTURE_NETS) [$net getName]]} { $net getName } else continue }]
  foreach name $nets { select -type Net -name $name -highlight 1 }
  gui::set_display_controls "Nets/Signal" visible false
  puts "Highlighted [llength $nets] nets matching $::env(LAYOUT_PICTURE_NETS)"
}

# Save the whole die
set height 1000
if {[info exists ::env(LAYOUT_PICTURE_HEIGHT)]} { set height $::env(LAYOUT_PICTURE_HEIGHT) }
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $dbu} }]
set name eco1
if {[info exists ::env(LAYOUT_PICTURE_NAME)]} { set name $::env(LAYOUT_PICTURE_NAME) }
save_image -area $area -resolution [expr {[lindex $area 3] / double($height)}] $result_dir/$name.png
