// CRC32c contribution of part of a 64-byte block

module rtx_crc32c_tree #(
  parameter integer WIDTH  = 128,
  parameter integer OFFSET = 0
) (
  input  wire [WIDTH-1:0] data,
  output wire [31:0]      sum
);

  localparam [31:0] POLY  = 32'h82F63B78;
  localparam integer BLOCK = 512;

  // Collect the data bits that reach one state bit at the end of the block
  function automatic [WIDTH-1:0] tree_row(input [4:0] out_bit);
    integer position;
    reg [31:0] column;
    begin
      tree_row = {WIDTH{1'b0}};
      column = POLY;
      for (position = BLOCK - 1; position >= 0; position = position - 1) begin
        if (position >= OFFSET && position < OFFSET + WIDTH)
          tree_row[position - OFFSET] = column[out_bit];
        column = column[0] ? ((column >> 1) ^ POLY) : (column >> 1);
      end
    end
  endfunction

  genvar out_bit;
  generate
    for (out_bit = 0; out_bit < 32; out_bit = out_bit + 1) begin : g_row
      localparam [WIDTH-1:0] ROW = tree_row(out_bit[4:0]);
      assign sum[out_bit] = ^(data & ROW);
    end
  endgenerate

endmodule
