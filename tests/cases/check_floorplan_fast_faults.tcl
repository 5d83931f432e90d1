# Floorplan check faults of the 1.125 GHz grade

# Plant the faults of the 1.x layouts
source tests/cases/check_floorplan_faults.tcl

# Move an ACK pin up the west edge by one track
set bterm [$block findBTerm {ack_conn[0]}]
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set track [$layer getPitch]
set corners [list [$box xMin] [expr {[$box yMin] + $track}] [$box xMax] [expr {[$box yMax] + $track}]]
set status [$bpin getPlacementStatus]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer {*}$corners
$bpin setPlacementStatus $status

# Widen the core by one database unit
set core [$block getCoreArea]
$block setCoreArea [odb::Rect [$core xMin] [$core yMin] [expr {[$core xMax] + 1}] [$core yMax]]
