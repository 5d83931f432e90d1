// MPA header, pad and CRC slot

module rtx_framer_mpa (
  input  wire         clk,
  input  wire         rst,
  input  wire         test_enable,

  // payload beats
  input  wire         beat_valid,
  input  wire [511:0] beat_data,
  output wire         beat_take,

  // ULPDU length of the next FPDU
  input  wire         length_valid,
  input  wire [13:0]  length,
  output wire         length_take,

  // pipeline advance
  input  wire         advance,

  // unmarked block before and after its register
  output wire [511:0] block_next,
  output wire         block_load,
  output wire         block_first,
  output wire         block_data,
  output wire         block_last,
  output wire [3:0]   block_rewind,
  output reg          block_valid,
  output reg  [511:0] block
);

  // FPDU position
  reg         continuing;
  reg         extra;
  reg  [15:0] remaining;
  reg  [15:0] carry;

  wire        start = !continuing & !extra;
  wire        source_ready = extra | (beat_valid & (continuing | length_valid));
  wire        emit = advance & source_ready;

  assign beat_take = emit & !extra;
  assign length_take = emit & start;
  assign block_load = emit;

  // Count header and payload bytes still to place, from this block on
  wire [15:0] start_remaining = {2'b00, length} + 16'd2;
  wire [15:0] remaining_now = start ? start_remaining : remaining;
  wire        remaining_negative = remaining_now[15];
  wire        remaining_wide = |remaining_now[14:6];
  wire        remaining_zero = (remaining_now == 16'd0);

  // Place the header or the carried bytes in front of the beat; the beat holds zeros past the payload
  wire [7:0]   lead_0 = start ? {2'b00, length[13:8]} : carry[7:0];
  wire [7:0]   lead_1 = start ? length[7:0] : carry[15:8];
  wire [495:0] body = beat_data[495:0] & {496{!extra}};

  assign block_next = {body, lead_1, lead_0};

  // Tell the CRC engine where its data ends
  wire        within_64 = !remaining_wide | (remaining_now[14:0] == 15'd64);
  wire [3:0]  data_words = remaining_now[5:2] + {3'd0, |remaining_now[1:0]};
  wire [3:0]  rewind_words = 4'd0 - data_words;

  assign block_first = start;
  assign block_data = !remaining_negative & !remaining_zero;
  assign block_last = block_data & within_64;
  assign block_rewind = rewind_words;

  // Decide what follows this block
  wire final_block = remaining_negative | (!remaining_wide & (remaining_now[5:0] <= 6'd60));
  wire payload_done = remaining_negative | (remaining_now[14:0] <= 15'd66);

  always @(posedge clk) begin
    if (rst) begin
      continuing <= 1'b0;
      extra      <= 1'b0;
    end else if (emit) begin
      continuing <= !extra & !final_block & !payload_done;
      extra      <= !extra & !final_block & payload_done;
    end
  end

  // Step the count to the next block, from the header or from the count held
  wire [15:0] start_next = {2'b00, length} - 16'd62;
  wire [9:0]  carried_next = remaining[15:6] - 10'd1;

  always @(posedge clk) begin
    if (emit)
      remaining <= start ? start_next : {carried_next, remaining[5:0]};
  end

  always @(posedge clk) begin
    if (beat_take)
      carry <= beat_data[511:496];
  end

  // Register the block
  wire block_clk;

  rtx_clock_gate u_block_gate (
    .clk         (clk),
    .enable      (emit),
    .test_enable (test_enable),
    .gclk        (block_clk)
  );

  always @(posedge block_clk) begin
    block <= block_next;
  end

  always @(posedge clk) begin
    if (rst)
      block_valid <= 1'b0;
    else if (advance)
      block_valid <= emit;
  end

endmodule
