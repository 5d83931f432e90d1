// Behavioural model of fakeram7_2048x39

// A write replaces the addressed word, and a read in the same cycle returns
// the old word. The kit's own model ORs write data into the word, so it is
// never used in simulation. The read data holds while the macro is idle.
module fakeram7_2048x39 (
  output reg  [38:0] rd_out,
  input  wire [10:0]  addr_in,
  input  wire         we_in,
  input  wire [38:0] wd_in,
  input  wire         clk,
  input  wire         ce_in
);

  reg [38:0] mem [0:2047];

  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in)
        mem[addr_in] <= wd_in;
    end
  end

endmodule
