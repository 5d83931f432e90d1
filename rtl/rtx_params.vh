// Design parameters shared with the testbench

// holes kept per connection in the SACK scoreboard
`define RTX_HOLES 3
