# Spare cell faults for the spare cell check

set block [ord::get_db_block]

# Find the clusters and their whole sets of gates
set cells_of {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d{2,})_} [$inst getName] -> number]} { dict lappend cells_of [scan $number %d] $inst }
}
set numbers [lsort -integer [dict keys $cells_of]]
if {[llength $numbers] < 3} { error "the layout has [llength $numbers] clusters, too few to plant the faults" }
set sites [lmap number $numbers {
  list $number {*}[corner_sums [lmap member [set_members] { origin_of [$block findInst [spare_name $number $member]] }]]
}]

# Pick the cluster without registers whose loss leaves a cell farthest from the other sets
# Only the cells that have this cluster nearest can lose their cover with it.
set points [lmap inst [standard_cells] { list [$inst getName] {*}[origin_of $inst] }]
set nearest [nearest_sites $points $sites]
set best ""
foreach site $sites {
  set number [lindex $site 0]
  if {[$block findInst [spare_name $number flop_0]] ne "NULL"} continue
  set served [lmap point $points entry $nearest { if {[lindex $entry 1] == $number} { set point } else continue }]
  if {![llength $served]} continue
  set others [lmap other $sites { if {[lindex $other 0] != $number} { set other } else continue }]
  set worst [tcl::mathfunc::max {*}[lmap entry [nearest_sites $served $others] { lindex $entry 0 }]]
  if {$best eq "" || $worst > [lindex $best 1]} { set best [list $number $worst] }
}
if {$best eq "" || [lindex $best 1] <= $gate_cover_limit} { error "no cluster without registers leaves a cell beyond the gate cover" }
lassign $best removed worst

# Delete every cell of that cluster
# The spare gates and ties carry dont_touch, which the database honours by
# refusing the change, so it is cleared first.
foreach inst [dict get $cells_of $removed] {
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
}
puts [format "spares fault: cluster %d deleted, %d cells, leaving a cell %.2f um from the nearest whole set" \
  $removed [llength [dict get $cells_of $removed]] $worst]

# Leave one input of a spare gate open, with its dont_touch kept
set numbers [lsearch -all -inline -not -exact $numbers $removed]
set gate [$block findInst [spare_name [lindex $numbers 0] nand2_1]]
$gate setDoNotTouch 0
[$gate findITerm B] disconnect
$gate setDoNotTouch 1
puts "spares fault: [$gate getName]/B left open"

# Clear dont_touch on one spare gate of another cluster
set gate [$block findInst [spare_name [lindex $numbers 1] xor2_0]]
$gate setDoNotTouch 0
puts "spares fault: [$gate getName] has no dont_touch"

# Load one spare register's output with a gate of the function
set flop [$block findInst [spare_name [lindex [lmap number $numbers { if {[$block findInst [spare_name $number flop_0]] ne "NULL"} { set number } else continue }] 0] flop_1]]
set load [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_R] spares_fault_load]
$load setLocation {*}[$flop getLocation]
$load setPlacementStatus PLACED
[$load findITerm A] connect [[$flop findITerm QN] getNet]
puts "spares fault: [$flop getName]/QN drives [$load getName]/A"
