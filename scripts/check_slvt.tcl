# SLVT share check

source flow/settings.tcl

set stage 6_final
if {[info exists ::env(SLVT_CHECK_STAGE)]} { set stage $::env(SLVT_CHECK_STAGE) }
set share_limit 35.0

# Read the layout
puts "check_slvt: reading $result_dir/$stage.odb"
read_db $result_dir/$stage.odb
set block [ord::get_db_block]

# Plant known faults when a test case asks for them
if {[info exists ::env(CHECK_FAULTS)]} {
  puts "check_slvt: planting the faults of $::env(CHECK_FAULTS)"
  source $::env(CHECK_FAULTS)
}

# Count instances by threshold voltage, leaving out physical-only cells
# Taps, fillers and decaps have no function and no threshold that matters, so
# they count on neither side. Macros count as instances.
set counts [dict create SL 0 L 0 R 0 macro 0]
set physical 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict incr counts macro
    continue
  }
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
    incr physical
    continue
  }
  if {![regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
    error "[$inst getName] has a master [$master getName] of no known threshold"
  }
  dict incr counts $flavour
}

set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} { error "no instances in $stage" }
set share [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "check_slvt: %d instances (SLVT %d, LVT %d, RVT %d, macros %d), %d physical cells left out" \
  $total [dict get $counts SL] [dict get $counts L] [dict get $counts R] [dict get $counts macro] $physical]
puts [format "check_slvt: SLVT share %.2f%%, limit %.0f%%" $share $share_limit]
if {$share > $share_limit} {
  puts "FAIL slvt_share"
  exit 1
}
puts "PASS slvt_share"
