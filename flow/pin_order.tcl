# Pins of an earlier layout, for the compact outline's floorplan and its check

# Read the signal pins of an earlier layout: name, layer, shape, place and edge
# Each pin's shape is kept as an offset from its place, and its edge is the
# one its place lies nearest.
proc read_pins_def {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  if {![regexp {\nDIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;} $text -> width height]} { error "no die area at the origin in $path" }
  set pins_section [string range $text [string first "\nPINS " $text] [string first "\nEND PINS" $text]]
  set pins {}
  foreach {-> name layer x1 y1 x2 y2 status x y} [regexp -all -inline -- \
      {- (\S+) \+ NET \S+ \+ DIRECTION \S+ \+ USE SIGNAL\s+\+ PORT\s+\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;} $pins_section] {
    set distances [dict create west $x east [expr {$width - $x}] south $y north [expr {$height - $y}]]
    set edge [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
    lappend pins [dict create name $name layer $layer shape [list $x1 $y1 $x2 $y2] status $status \
      x $x y $y edge $edge inset [dict get $distances $edge]]
  }
  if {![llength $pins]} { error "no signal pins in $path" }
  set signals [llength [regexp -all -inline {\+ USE SIGNAL} $pins_section]]
  if {$signals != [llength $pins]} { error "read [llength $pins] of the $signals signal pins in $path" }
  return $pins
}
