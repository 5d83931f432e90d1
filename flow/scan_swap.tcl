# Scan flop swap

source flow/settings.tcl
set_thread_count $thread_count
read_db $result_dir/2_2_pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]

# Replace each plain flop with its scan twin under the same name
# The scan flop has more pins than the plain one, so the instance is made again rather than swapped.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regsub $scan_flop_pattern $master_name $scan_flop_replacement scan_name]} continue
  set scan_master [$db findMaster $scan_name]
  if {$scan_master eq "NULL"} { error "no scan flop $scan_name for [$inst getName]" }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { lappend connections [[$iterm getMTerm] getName] $net }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  incr swapped
}
global_connect
puts "Swapped $swapped flops for scan flops"

# Stop on any register left without scan
set plain {}
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} { lappend plain [$inst getName] }
}
if {[llength $plain]} {
  error "[llength $plain] registers have no scan twin, such as [lindex $plain 0]"
}

# Check that every clock gate's test enable comes from scan_enable
set scan_enable_net [[$block findBTerm scan_enable] getNet]
foreach inst [$block getInsts] {
  set test_enable [$inst findITerm SE]
  if {$test_enable eq "NULL" || ![regexp {^ICG} [[$inst getMaster] getName]]} continue
  set net [$test_enable getNet]
  set driver ""
  while {$net ne "NULL" && $net ne $scan_enable_net} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} break
    set net [[$driver findITerm A] getNet]
  }
  if {$net ne $scan_enable_net} {
    error "clock gate [$inst getName] has its test enable off scan_enable"
  }
}

write_db $result_dir/2_3_scan_swap.odb
write_def $result_dir/2_floorplan.def
