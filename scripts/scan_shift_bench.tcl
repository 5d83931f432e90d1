# Scan shift testbench writer

lassign $argv chain_file netlist_file top out_dir
set pattern_cycles 64
puts "scan_shift_bench: chains of $chain_file, ports of $top in $netlist_file"

# Read the chains: port index, clock, length and inversion
set chains {}
set channel [open $chain_file]
foreach line [split [read $channel] \n] {
  if {[regexp {^chain (\d+) clock (\S+) length (\d+) inverting ([01])} $line -> index clock length inverting]} {
    lappend chains [list $index $clock $length $inverting]
  }
}
close $channel
if {![llength $chains]} { error "no chains in $chain_file" }

# Read the top's ports and the scan flop masters from the netlist
set channel [open $netlist_file]
set text [read $channel]
close $channel
if {![regexp "module $top \\(" $text]} { error "no module $top in $netlist_file" }
set ports {}
foreach {- direction range name} [regexp -all -inline -line {^\s*(input|output)\s+(\[\d+:\d+\])?\s*(\w+);} $text] {
  lappend ports [list $direction $range $name]
}
set scan_masters [lsort -unique [regexp -all -inline {SDFHx\d+_ASAP7_75t_(?:SL|L|R)} $text]]
puts "scan_shift_bench: [llength $ports] ports, [llength $chains] chains, scan flops [join $scan_masters {, }]"

# Write the scan flop models from their Liberty function
# The state is written with a non-blocking assignment, so that a flop whose
# clock comes later through the zero-delay tree still takes the old value.
set channel [open $out_dir/scan_cells.v w]
puts $channel "// Scan flops for the shift simulation, written by scripts/scan_shift_bench.tcl"
foreach master $scan_masters {
  puts $channel "
module $master (output QN, input D, input SE, input SI, input CLK);
  reg state;
  always @(posedge CLK) state <= SE ? SI : D;
  assign QN = ~state;
endmodule"
}
close $channel

# Write the testbench
set longest [tcl::mathfunc::max {*}[lmap chain $chains { lindex $chain 2 }]]
set cycles [expr {$longest + $pattern_cycles}]
set lines {}
lappend lines "// Scan shift testbench, written by scripts/scan_shift_bench.tcl"
lappend lines "`timescale 1ns / 1ps"
lappend lines "module scan_shift_tb;"
foreach port $ports {
  lassign $port direction range name
  if {$direction eq "input"} {
    lappend lines "  reg $range $name = '0;"
  } else {
    lappend lines "  wire $range $name;"
  }
}
lappend lines ""
lappend lines "  $top dut (.*);"
lappend lines ""
lappend lines "  // Both clocks shift at 100 MHz, in phase"
lappend lines "  always #5 clk = ~clk;"
lappend lines "  always #5 pclk = ~pclk;"
lappend lines ""
lappend lines "  localparam int CYCLES = $cycles;"
lappend lines "  bit sent \[[llength $chains]\]\[CYCLES\];"
lappend lines "  int errors \[[llength $chains]\];"
lappend lines ""
lappend lines "  // Hold every flop on its scan input and shift random bits through each chain"
lappend lines "  // The bit sent before rising edge n leaves a chain of L flops after edge n + L - 1."
lappend lines "  initial begin"
lappend lines "    scan_enable = 1;"
lappend lines "    scan_mode = 1;"
lappend lines "    rst_n = 1;"
lappend lines "    presetn = 1;"
lappend lines "    for (int cycle = 0; cycle < CYCLES; cycle++) begin"
lappend lines "      @(negedge clk);"
foreach chain $chains {
  lassign $chain index clock length inverting
  lappend lines "      if (cycle >= $length && scan_out\[$index\] !== (sent\[$index\]\[cycle - $length\] ^ 1'b$inverting)) errors\[$index\]++;"
}
foreach chain $chains {
  lassign $chain index
  lappend lines "      sent\[$index\]\[cycle\] = \$urandom_range(1);"
  lappend lines "      scan_in\[$index\] = sent\[$index\]\[cycle\];"
}
lappend lines "    end"
foreach chain $chains {
  lassign $chain index clock length inverting
  set checked [expr {$cycles - $length}]
  lappend lines "    if (errors\[$index\]) \$error(\"FAIL chain $index on $clock: %0d of $checked bits wrong after $length flops\", errors\[$index\]);"
  lappend lines "    else \$display(\"PASS chain $index on $clock: $checked bits through $length flops\");"
}
lappend lines "    \$display(\"scan_shift: %0d chains checked over %0d cycles\", [llength $chains], CYCLES);"
lappend lines "    \$finish;"
lappend lines "  end"
lappend lines "endmodule"

set channel [open $out_dir/scan_shift_tb.sv w]
puts $channel [join $lines \n]
close $channel
puts "scan_shift_bench: wrote $out_dir/scan_shift_tb.sv and $out_dir/scan_cells.v"
