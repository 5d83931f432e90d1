# Register names for the equivalence proof

# The checker pairs registers by the names that synthesis leaves, so a spare
# register that holds an RTL register takes that register's synthesized name
# in the proof's copy of the netlist. The layout keeps the spare name.
lassign $argv netlist synthesized map

set channel [open $synthesized r]
set synthesized_text [read $channel]
close $channel
set channel [open $netlist r]
set text [read $channel]
close $channel

set channel [open $map r]
set count 0
foreach line [split [read $channel] \n] {
  if {[string trim $line] eq ""} continue
  lassign $line spare register
  set pattern "\\\\[string map {. \\. \[ \\\[ \] \\\]} $register]\\$\[A-Za-z0-9_\]+"
  set names [lsort -unique [regexp -all -inline $pattern $synthesized_text]]
  if {[llength $names] != 1} { error "rename_registers: [llength $names] synthesized registers match $register" }
  set name [lindex $names 0]
  set cell_pattern "(\\s)${spare}(\\s*\\()"
  if {![regsub $cell_pattern $text "\\1[string map {\\ \\\\ & \\&} $name] \\2" text]} { error "rename_registers: no cell $spare in $netlist" }
  puts "rename_registers: $spare is $name"
  incr count
}
close $channel
if {!$count} { error "rename_registers: $map names no register" }

set channel [open $netlist w]
puts -nonewline $channel $text
close $channel
