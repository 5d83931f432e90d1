// Marker placement and window select

module rtx_framer_marker (
  input  wire         clk,
  input  wire         rst,
  input  wire         test_enable,

  // unmarked blocks
  input  wire         block_valid,
  input  wire [511:0] block,
  output wire         advance_in,

  // framing parameters
  input  wire         param_valid,
  input  wire         param_drop,
  input  wire         param_markers,
  input  wire         param_crc,
  input  wire [8:0]   param_marker_start,
  input  wire [14:0]  param_length,
  input  wire [8:0]   param_blocks,
  input  wire [31:0]  param_seq,
  input  wire [7:0]   param_conn,
  input  wire         param_first_marker,
  input  wire         param_first_final,
  output wire         param_pop,

  // window to the output stage
  input  wire         advance_out,
  output reg          window_valid,
  output reg  [511:0] window,
  output reg          window_marker,
  output reg  [5:0]   window_marker_at,
  output reg  [15:0]  window_marker_value,
  output reg  [1:0]   window_tail,
  output reg  [15:0]  window_tail_value,
  output reg  [15:0]  window_word_keep,
  output reg  [15:0]  window_crc_word,
  output reg          window_crc,
  output reg          window_drop,
  output reg          window_first,
  output reg          window_last,
  output reg  [6:0]   window_bytes,
  output reg  [7:0]   window_conn,
  output reg  [31:0]  window_seq
);

  // Current FPDU
  reg        active;
  reg        drop;
  reg        markers;
  reg        crc;
  reg [14:0] remaining;
  reg [8:0]  marker_distance;
  reg [1:0]  tail;
  reg [15:0] tail_value;
  reg [15:0] offset;
  reg [5:0]  seq_low;
  reg [9:0]  seq_beat;
  reg [15:0] seq_high;
  reg [7:0]  conn;
  reg        first;
  reg [4:0]  word_offset;
  reg [8:0]  blocks_left;

  // Decisions for the current beat, made a beat ahead
  reg        marker_here;
  reg        final_beat;
  reg        wrap;
  reg        need_upper;

  // Two blocks around the window
  reg         upper_valid;
  reg [511:0] upper;
  reg [511:0] lower;

  // Take the beat
  wire        beat_ready = active & (!need_upper | upper_valid);
  wire        beat = advance_out & beat_ready;
  wire        pop = beat & (final_beat ? need_upper : !wrap);
  wire        load = param_valid & (!active | (beat & final_beat));
  wire [15:0] marker_value = offset + {7'd0, marker_distance};

  assign advance_in = !upper_valid | pop;
  assign param_pop = load;

  always @(posedge clk) begin
    if (rst)
      active <= 1'b0;
    else if (load)
      active <= 1'b1;
    else if (beat & final_beat)
      active <= 1'b0;
  end

  // Step the position to the next beat
  wire        marker_near = markers & (marker_distance[8:6] == 3'd0);
  wire [14:0] remaining_step = remaining - (marker_here ? 15'd60 : 15'd64);
  wire [8:0]  distance_step = marker_near ? marker_distance + 9'd448 : marker_distance - 9'd64;
  wire [4:0]  offset_step = wrap ? 5'd15 : word_offset - {4'd0, marker_here};
  wire [8:0]  blocks_step = blocks_left - {8'd0, pop};
  wire [10:0] seq_beat_step = {1'b0, seq_beat} + 11'd1;

  // Decide the next beat
  wire        step_wide = |remaining_step[14:6];
  wire        step_marker = markers & (distance_step[8:6] == 3'd0) & (step_wide | (distance_step[5:0] < remaining_step[5:0]));
  wire        step_fits_marked = !step_wide & (remaining_step[5:0] <= 6'd60);
  wire        step_fits_plain = !step_wide | (remaining_step == 15'd64);
  wire        step_final = step_marker ? step_fits_marked : step_fits_plain;

  // Start an FPDU or step to the next beat
  always @(posedge clk) begin
    if (load) begin
      drop            <= param_drop;
      markers         <= param_markers;
      crc             <= param_crc;
      remaining       <= param_length;
      marker_distance <= param_marker_start;
      tail            <= 2'd0;
      offset          <= 16'd0;
      seq_low         <= param_seq[5:0];
      seq_beat        <= param_seq[15:6];
      seq_high        <= param_seq[31:16];
      conn            <= param_conn;
      first           <= 1'b1;
      word_offset     <= 5'd16;
      blocks_left     <= param_blocks;
      marker_here     <= param_first_marker;
      final_beat      <= param_first_final;
      wrap            <= 1'b0;
      need_upper      <= 1'b1;
    end else if (beat) begin
      remaining       <= remaining_step;
      marker_distance <= distance_step;
      tail            <= (marker_here & (marker_distance[5:0] > 6'd60)) ? marker_distance[1:0] : 2'd0;
      tail_value      <= marker_value;
      offset          <= offset + 16'd64;
      seq_beat        <= seq_beat_step[9:0];
      seq_high        <= seq_high + {15'd0, seq_beat_step[10]};
      first           <= 1'b0;
      word_offset     <= offset_step;
      blocks_left     <= blocks_step;
      marker_here     <= step_marker;
      final_beat      <= step_final;
      wrap            <= (offset_step == 5'd0) & step_marker;
      need_upper      <= (blocks_step != 9'd0);
    end
  end

  // Hold the newest block and the one before it
  wire upper_clk;
  wire lower_clk;

  rtx_clock_gate u_upper_gate (
    .clk         (clk),
    .enable      (advance_in & block_valid),
    .test_enable (test_enable),
    .gclk        (upper_clk)
  );

  rtx_clock_gate u_lower_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (test_enable),
    .gclk        (lower_clk)
  );

  always @(posedge upper_clk) begin
    upper <= block;
  end

  always @(posedge lower_clk) begin
    lower <= upper;
  end

  always @(posedge clk) begin
    if (rst)
      upper_valid <= 1'b0;
    else if (advance_in)
      upper_valid <= block_valid;
  end

  // Select the window
  wire [511:0] selected;

  rtx_byte_shifter u_shifter (
    .source     ({upper, lower}),
    .word_shift (word_offset),
    .result     (selected)
  );

  // Mark the words that belong to the FPDU and the CRC word
  wire        remaining_wide = |remaining[14:6];
  wire [15:0] word_keep;
  wire [15:0] crc_word;

  genvar word;
  generate
    for (word = 0; word < 16; word = word + 1) begin : g_word
      localparam [3:0] WORD = word;
      localparam [4:0] WORD_END = word + 1;
      if (word < 15) begin : g_compare
        assign word_keep[word] = remaining_wide | (remaining[5:2] > WORD);
      end else begin : g_wide
        assign word_keep[word] = remaining_wide;
      end
      assign crc_word[word] = (remaining[14:2] == {8'd0, WORD_END});
    end
  endgenerate

  // Register the window
  wire window_clk;

  rtx_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (beat),
    .test_enable (test_enable),
    .gclk        (window_clk)
  );

  always @(posedge window_clk) begin
    window              <= selected;
    window_marker       <= marker_here;
    window_marker_at    <= marker_distance[5:0];
    window_marker_value <= marker_value;
    window_tail         <= tail;
    window_tail_value   <= tail_value;
    window_word_keep    <= word_keep;
    window_crc_word     <= crc_word;
    window_crc          <= crc;
    window_drop         <= drop;
    window_first        <= first;
    window_last         <= final_beat;
    window_bytes        <= final_beat ? (remaining[6:0] + (marker_here ? 7'd4 : 7'd0)) : 7'd64;
    window_conn         <= conn;
    window_seq          <= {seq_high, seq_beat, seq_low};
  end

  always @(posedge clk) begin
    if (rst)
      window_valid <= 1'b0;
    else if (advance_out)
      window_valid <= beat;
  end

endmodule
