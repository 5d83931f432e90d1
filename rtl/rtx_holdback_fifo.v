// Holdback FIFO

module rtx_holdback_fifo #(
  parameter WIDTH     = 8,
  parameter ADDR_BITS = 1
) (
  input  wire                 clk,
  input  wire                 rst,
  input  wire                 test_enable,
  input  wire                 push,
  input  wire                 merge,
  input  wire [WIDTH-1:0]     push_data,
  input  wire                 pop,
  output wire [WIDTH-1:0]     head_data,
  output reg  [ADDR_BITS:0]   count
);

  localparam DEPTH = 1 << ADDR_BITS;

  reg [ADDR_BITS-1:0] write_ptr;
  reg [ADDR_BITS-1:0] read_ptr;

  wire [ADDR_BITS-1:0] last_ptr;

  wire [WIDTH-1:0] words [0:DEPTH-1];

  // pointers and fill level
  always @(posedge clk) begin
    if (rst) begin
      write_ptr <= {ADDR_BITS{1'b0}};
      read_ptr  <= {ADDR_BITS{1'b0}};
      count     <= {(ADDR_BITS+1){1'b0}};
    end else begin
      if (push)
        write_ptr <= write_ptr + 1'b1;
      if (pop)
        read_ptr <= read_ptr + 1'b1;
      if (push && !pop)
        count <= count + 1'b1;
      else if (pop && !push)
        count <= count - 1'b1;
    end
  end

  assign last_ptr = write_ptr - 1'b1;

  // storage, one clock gate per entry, merge rewrites the last entry
  genvar i;
  generate
    for (i = 0; i < DEPTH; i = i + 1) begin : g_entry
      wire entry_clk;
      reg  [WIDTH-1:0] word;

      rtx_clock_gate u_gate (
        .clk         (clk),
        .enable      ((push && write_ptr == i) || (merge && last_ptr == i)),
        .test_enable (test_enable),
        .gclk        (entry_clk)
      );

      always @(posedge entry_clk)
        word <= push_data;

      assign words[i] = word;
    end
  endgenerate

  assign head_data = words[read_ptr];

endmodule
