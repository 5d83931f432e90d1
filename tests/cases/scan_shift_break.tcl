# Broken scan chain for the shift simulation

# Tie the scan input of the middle flop of chain 5 low, so that the chain
# passes no data past it.
lassign $argv netlist_in chain_file netlist_out
set channel [open $chain_file]
set members {}
set current ""
foreach line [split [read $channel] \n] {
  if {[regexp {^chain (\d+)} $line -> current]} continue
  if {$current eq "5" && [string trim $line] ne ""} { lappend members [string trim $line] }
}
close $channel
set victim [lindex $members [expr {[llength $members] / 2}]]

set channel [open $netlist_in]
set text [read $channel]
close $channel
set name [string map {\\ {}} $victim]
set start [string first "\\$name " $text]
if {$start < 0} { error "no instance $name in $netlist_in" }
set pin [string first ".SI(" $text $start]
set end [string first ")" $text $pin]
set text [string replace $text $pin $end ".SI(1'b0)"]
set channel [open $netlist_out w]
puts -nonewline $channel $text
close $channel
puts "scan_shift_break: tied the scan input of $name, flop [expr {[llength $members] / 2 + 1}] of [llength $members] in chain 5"
