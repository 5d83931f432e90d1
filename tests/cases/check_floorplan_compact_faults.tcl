# Floorplan check faults of the compact outline

# Plant the faults of the 1.x layouts
source tests/cases/check_floorplan_faults.tcl

# Swap the places of two neighbouring ACK pins on the west edge
set first [lindex [[$block findBTerm {ack_conn[0]}] getBPins] 0]
set box [lindex [$first getBoxes] 0]
set place [expr {([$box yMin] + [$box yMax]) / 2}]
set neighbour ""
foreach bterm [$block getBTerms] {
  if {![string match ack_* [$bterm getName]] || [$bterm getName] eq {ack_conn[0]}} continue
  set other [lindex [$bterm getBPins] 0]
  set other_box [lindex [$other getBoxes] 0]
  set other_place [expr {([$other_box yMin] + [$other_box yMax]) / 2}]
  if {$other_place > $place && ($neighbour eq "" || $other_place < [lindex $neighbour 1])} {
    set neighbour [list $other $other_place $bterm]
  }
}
lassign $neighbour second second_place
set shift [expr {$second_place - $place}]
foreach {bpin move} [list $first $shift $second [expr {-$shift}]] {
  set box [lindex [$bpin getBoxes] 0]
  set layer [$box getTechLayer]
  set corners [list [$box xMin] [expr {[$box yMin] + $move}] [$box xMax] [expr {[$box yMax] + $move}]]
  set bterm [$bpin getBTerm]
  set status [$bpin getPlacementStatus]
  odb::dbBPin_destroy $bpin
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer {*}$corners
  $bpin setPlacementStatus $status
}

# Widen the core by one database unit
set core [$block getCoreArea]
$block setCoreArea [odb::Rect [$core xMin] [$core yMin] [expr {[$core xMax] + 1}] [$core yMax]]
