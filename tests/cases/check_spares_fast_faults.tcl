# Grade spare cell fault for the spare cell check

set block [ord::get_db_block]

# Find a gated pclk leaf through a pclk register behind a clock gate
set gated_net ""
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
  set iterm [$inst findITerm CLK]
  lassign [clock_path_of $iterm] port gates
  if {$port eq "pclk" && [llength $gates]} {
    set gated_net [$iterm getNet]
    break
  }
}
if {$gated_net eq ""} { error "the layout has no pclk register behind a clock gate" }

# Move the first pclk spare register's clock pin onto that leaf
set moved ""
foreach inst [$block getInsts] {
  if {![regexp {^spare_\d{2,}_flop_\d+$} [$inst getName]]} continue
  if {[clock_port_of [$inst findITerm CLK]] eq "pclk"} {
    set moved $inst
    break
  }
}
if {$moved eq ""} { error "the layout has no pclk spare register" }
set old_net [[$moved findITerm CLK] getNet]
[$moved findITerm CLK] disconnect
[$moved findITerm CLK] connect $gated_net
puts "spares fault: [$moved getName]/CLK moved from [$old_net getName] to [$gated_net getName], below [join $gates {, }]"
