// Staging SRAM wrapper without held read data

// A planted case for the staging buffer, which reads its head beat ahead into
// the macro output. This copy behaves as the project's wrapper in every
// access, but its read data is inverted in the first cycle that the macro is
// not enabled, as a macro that does not hold its output would lose it.
module rtx_sram_64x256 (
  input  wire         clk,
  input  wire         ce,
  input  wire         we,
  input  wire [5:0]   addr,
  input  wire [255:0] wdata,
  output reg  [255:0] rdata
);

  reg [255:0] mem [0:63];
  reg         fresh;

  always @(posedge clk) begin
    if (ce) begin
      rdata <= mem[addr];
      fresh <= 1'b1;
      if (we)
        mem[addr] <= wdata;
    end else if (fresh) begin
      rdata <= ~rdata;
      fresh <= 1'b0;
    end
  end

endmodule
