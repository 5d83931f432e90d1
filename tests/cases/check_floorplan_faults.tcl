# Floorplan check faults

# Settings out of the targets
set top_signal_layer M8
set signal_layers M2-M8
set core_aspect 1.4
set core_utilization 0.60

# Turn the first macro on its side
set macro [lindex [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }] 0]
$macro setPlacementStatus PLACED
$macro setOrient R90

# Put a cell in the keep-out of the last macro
set macro [lindex [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }] end]
set cell [lindex [lmap inst [$block getInsts] { if {[string match BUF* [[$inst getMaster] getName]]} { set inst } else continue }] 0]
$cell setLocation [expr {[[$macro getBBox] xMax] + 100}] [[$macro getBBox] yMin]

# Leave a cell off its supply
[$cell findITerm VDD] disconnect

# Move a framed-stream pin to the north edge
set die_top [expr {double([[$block getDieArea] yMax]) / [$block getDbUnitsPerMicron]}]
place_pin -pin_name frm_valid -layer M5 -location [list 20 $die_top] -force_to_die_boundary

# Cut a scan chain at one flop
foreach inst [$block getInsts] {
  set scan_in [$inst findITerm SI]
  if {$scan_in ne "NULL" && [$scan_in getNet] ne "NULL"} {
    $scan_in disconnect
    break
  }
}
