# Output port removal for equivalence

# Read the netlist and the port to take off
lassign $argv source target port
set channel [open $source r]
set text [read $channel]
close $channel

# Drop the port from the module header
if {![regexp -indices {module\s+\S+\s*\(([^;]*)\)\s*;} $text -> list_range]} {
  error "remove_port: no module header in $source"
}
set ports [lmap name [split [string range $text {*}$list_range] ,] { string trim $name }]
set kept [lsearch -all -inline -not -exact $ports $port]
if {[llength $kept] == [llength $ports]} {
  error "remove_port: $port is not a port of $source"
}
set text [string replace $text {*}$list_range [join $kept ", "]]

# Turn its declaration into a wire
set pattern "output(\\s+\\\[\[^\\\]\]*\\\])?\\s+[string map {\\ \\\\} $port]\\s*;"
if {![regsub $pattern $text "wire\\1 $port;" text]} {
  error "remove_port: no output declaration of $port in $source"
}

set channel [open $target w]
puts -nonewline $channel $text
close $channel
puts "remove_port: $port is a wire in $target"
