// Record compare and sequence rebuild

module rtx_lookup_record (
  input  wire [139:0] records,
  input  wire [31:0]  una,
  input  wire [19:0]  target,
  output wire         found,
  output wire [31:0]  seq,
  output wire [13:0]  length
);

  wire [3:0]  qualify;
  wire [3:0]  ahead;
  wire [3:0]  wrapped;
  reg  [1:0]  pick;
  integer     index;
  genvar      bank;

  // qualify records that start at or below the target, seen from una
  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank
      wire        valid = records[35*bank + 34];
      wire [19:0] start = records[35*bank +: 20];
      wire [19:0] from_target = start - target;
      /* verilator lint_off UNUSEDSIGNAL */
      wire [20:0] from_una = {1'b0, start} - {1'b0, una[19:0]};
      /* verilator lint_on UNUSEDSIGNAL */

      assign qualify[bank] = valid & (from_una[19] | from_target[19] | (from_target == 20'd0));
      assign ahead[bank] = ~from_una[19];
      assign wrapped[bank] = from_una[20];
    end
  endgenerate

  // take the last qualifying slot, which holds the greatest start of the group
  always @* begin
    pick = 2'd0;
    for (index = 1; index < 4; index = index + 1)
      if (qualify[index])
        pick = index[1:0];
  end

  // rebuild the upper bits from una and the wrap of the low bits
  wire [33:0] chosen = records[35*pick +: 34];
  wire [11:0] upper = una[31:20];
  wire        carry_up = ahead[pick] & wrapped[pick];
  wire        carry_down = ~ahead[pick] & ~wrapped[pick];
  wire [11:0] upper_new = carry_up ? upper + 12'd1 : (carry_down ? upper - 12'd1 : upper);

  assign found = |qualify;
  assign seq = {upper_new, chosen[19:0]};
  assign length = chosen[33:20];

endmodule
