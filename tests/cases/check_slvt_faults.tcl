# SLVT share faults for the SLVT check

# Swap cells to their SLVT twins until two in five instances are SLVT
set block [ord::get_db_block]
set db [ord::get_db]
set instances [lmap inst [$block getInsts] {
  if {[regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]]} continue
  set inst
}]
set wanted [expr {int(0.4 * [llength $instances])}]
set slvt 0
foreach inst $instances {
  if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} { incr slvt }
}
foreach inst $instances {
  if {$slvt >= $wanted} break
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_(L|R)$} $name {_ASAP7_75t_SL} twin_name]} continue
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} continue
  $inst swapMaster $twin
  incr slvt
}
puts "slvt fault: $slvt SLVT instances of [llength $instances]"
