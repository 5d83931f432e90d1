// ACK normalizer

module rtx_ack_normalizer (
  input  wire        clk,
  input  wire        test_enable,

  // cycle 1 event
  input  wire        c1_valid,
  input  wire [31:0] c1_cum,
  input  wire [95:0] c1_sack_start,
  input  wire [95:0] c1_sack_end,
  input  wire [2:0]  c1_sack_valid,

  // cycle 2 event
  input  wire        c2_valid,

  // cycle 3 blocks
  output reg  [31:0] c3_cum,
  output reg  [59:0] c3_start_offset,
  output reg  [59:0] c3_end_offset,
  output reg  [59:0] c3_start_abs,
  output reg  [59:0] c3_end_abs,
  output reg  [2:0]  c3_keep,
  output reg  [2:0]  c3_start_final,
  output reg  [2:0]  c3_end_final,
  output reg  [2:0]  c3_start_order,
  output reg  [2:0]  c3_end_order
);

  wire        c2_clk;
  wire        c3_clk;
  reg  [31:0] c2_cum;
  reg  [59:0] c2_start_offset;
  reg  [59:0] c2_end_offset;
  reg  [59:0] c2_start_abs;
  reg  [59:0] c2_end_abs;
  reg  [2:0]  c2_keep;
  wire [2:0]  keep;
  wire [59:0] start_offset;
  wire [59:0] end_offset;
  wire [8:0]  start_cover;
  wire [8:0]  end_cover;
  wire [2:0]  start_order;
  wire [2:0]  end_order;
  wire [2:0]  start_final;
  wire [2:0]  end_final;
  genvar      i;
  genvar      j;

  // offsets from the cumulative ACK and the window test
  generate
    for (i = 0; i < 3; i = i + 1) begin : g_block
      wire [31:0] start = c1_sack_start[32*i +: 32];
      wire [31:0] stop = c1_sack_end[32*i +: 32];
      wire [31:0] start_diff = start - c1_cum;
      wire [31:0] end_diff = stop - c1_cum;
      wire [19:0] length = stop[19:0] - start[19:0];
      wire        start_in = (start_diff != 32'd0) & (start_diff[31:19] == 13'd0);
      wire        end_in = (end_diff[31:20] == 12'd0) & (~end_diff[19] | (end_diff[18:0] == 19'd0));
      wire        length_ok = ~length[19] & (length != 20'd0);

      assign keep[i] = c1_sack_valid[i] & start_in & end_in & length_ok;
      assign start_offset[20*i +: 20] = start_diff[19:0];
      assign end_offset[20*i +: 20] = end_diff[19:0];
    end
  endgenerate

  // register the offsets
  rtx_clock_gate u_c2_gate (
    .clk         (clk),
    .enable      (c1_valid),
    .test_enable (test_enable),
    .gclk        (c2_clk)
  );

  always @(posedge c2_clk) begin
    c2_cum          <= c1_cum;
    c2_start_offset <= start_offset;
    c2_end_offset   <= end_offset;
    c2_start_abs    <= {c1_sack_start[83:64], c1_sack_start[51:32], c1_sack_start[19:0]};
    c2_end_abs      <= {c1_sack_end[83:64], c1_sack_end[51:32], c1_sack_end[19:0]};
    c2_keep         <= keep;
  end

  // cover blocks by other blocks, equal starts or ends going to the lower index
  generate
    for (i = 0; i < 3; i = i + 1) begin : g_own
      wire [19:0] own_start = c2_start_offset[20*i +: 20];
      wire [19:0] own_end = c2_end_offset[20*i +: 20];

      for (j = 0; j < 3; j = j + 1) begin : g_other
        if (j == i) begin : g_self
          assign start_cover[3*i + j] = 1'b0;
          assign end_cover[3*i + j] = 1'b0;
        end else if (j < i) begin : g_lower
          wire [19:0] other_start = c2_start_offset[20*j +: 20];
          wire [19:0] other_end = c2_end_offset[20*j +: 20];

          assign start_cover[3*i + j] = c2_keep[j] & (other_start <= own_start) & (own_start <= other_end);
          assign end_cover[3*i + j] = c2_keep[j] & (other_start <= own_end) & (own_end <= other_end);
        end else begin : g_higher
          wire [19:0] other_start = c2_start_offset[20*j +: 20];
          wire [19:0] other_end = c2_end_offset[20*j +: 20];

          assign start_cover[3*i + j] = c2_keep[j] & (other_start < own_start) & (own_start <= other_end);
          assign end_cover[3*i + j] = c2_keep[j] & (other_start <= own_end) & (own_end < other_end);
        end
      end

      assign start_final[i] = c2_keep[i] & ~|start_cover[3*i +: 3];
      assign end_final[i] = c2_keep[i] & ~|end_cover[3*i +: 3];
    end
  endgenerate

  // order the block pairs 0-1, 0-2 and 1-2, where equal values never both survive
  assign start_order[0] = c2_start_offset[19:0] < c2_start_offset[39:20];
  assign start_order[1] = c2_start_offset[19:0] < c2_start_offset[59:40];
  assign start_order[2] = c2_start_offset[39:20] < c2_start_offset[59:40];
  assign end_order[0] = c2_end_offset[19:0] < c2_end_offset[39:20];
  assign end_order[1] = c2_end_offset[19:0] < c2_end_offset[59:40];
  assign end_order[2] = c2_end_offset[39:20] < c2_end_offset[59:40];

  // register the block relations
  rtx_clock_gate u_c3_gate (
    .clk         (clk),
    .enable      (c2_valid),
    .test_enable (test_enable),
    .gclk        (c3_clk)
  );

  always @(posedge c3_clk) begin
    c3_cum          <= c2_cum;
    c3_start_offset <= c2_start_offset;
    c3_end_offset   <= c2_end_offset;
    c3_start_abs    <= c2_start_abs;
    c3_end_abs      <= c2_end_abs;
    c3_keep         <= c2_keep;
    c3_start_final  <= start_final;
    c3_end_final    <= end_final;
    c3_start_order  <= start_order;
    c3_end_order    <= end_order;
  end

endmodule
