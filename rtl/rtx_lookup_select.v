// Newest qualifying group in ring order

module rtx_lookup_select (
  input  wire [7:0] qualify,
  input  wire [2:0] oldest,
  output wire       found,
  output wire [2:0] group
);

  wire [15:0] doubled = {qualify, qualify};
  wire [7:0]  rotated = doubled[{1'b0, oldest} +: 8];
  reg  [2:0]  position;
  integer     index;

  // highest position counted from the oldest group
  always @* begin
    position = 3'd0;
    for (index = 1; index < 8; index = index + 1)
      if (rotated[index])
        position = index[2:0];
  end

  assign found = |qualify;
  assign group = position + oldest;

endmodule
