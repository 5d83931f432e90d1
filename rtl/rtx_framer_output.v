// Framed beat assembly and output skid

module rtx_framer_output (
  input  wire         clk,
  input  wire         rst,
  input  wire         test_enable,

  // window from the marker stage
  input  wire         window_valid,
  input  wire [511:0] window,
  input  wire         window_marker,
  input  wire [5:0]   window_marker_at,
  input  wire [15:0]  window_marker_value,
  input  wire [1:0]   window_tail,
  input  wire [15:0]  window_tail_value,
  input  wire [15:0]  window_word_keep,
  input  wire [15:0]  window_crc_word,
  input  wire         window_crc,
  input  wire         window_drop,
  input  wire         window_first,
  input  wire         window_last,
  input  wire [6:0]   window_bytes,
  input  wire [7:0]   window_conn,
  input  wire [31:0]  window_seq,
  output wire         advance,

  // CRC of the FPDU in the window
  input  wire [31:0]  crc_value,
  output wire         crc_pop,

  // framed stream
  output reg          frm_valid,
  input  wire         frm_ready,
  output reg  [511:0] frm_data,
  output reg          frm_first,
  output reg          frm_last,
  output reg  [6:0]   frm_bytes,
  output reg  [7:0]   frm_conn,
  output reg  [31:0]  frm_seq
);

  // Fill the words of the window, with the CRC sent most significant byte first
  wire [31:0]  crc_bytes = {crc_value[7:0], crc_value[15:8], crc_value[23:16], crc_value[31:24]};
  wire [511:0] filled;

  genvar word;
  generate
    for (word = 0; word < 16; word = word + 1) begin : g_word
      wire keep = window_word_keep[word];
      wire insert = window_crc_word[word] & window_crc;
      assign filled[32 * word +: 32] = (window[32 * word +: 32] & {32{keep}}) | (crc_bytes & {32{insert}});
    end
  endgenerate

  // Open the marker gap and place the marker bytes
  wire [6:0] marker_at = {1'b0, window_marker_at};
  wire [6:0] marker_end = marker_at + 7'd4;
  wire [6:0] marker_high = marker_at + 7'd2;
  wire [6:0] marker_low = marker_at + 7'd3;
  wire [1:0] tail = window_tail;

  wire [511:0] assembled;

  genvar index;
  generate
    for (index = 0; index < 64; index = index + 1) begin : g_byte
      localparam [6:0] POSITION = index;
      wire after_tail = (POSITION >= {5'd0, tail});
      wire before_marker = !window_marker | (POSITION < marker_at);
      wire direct = after_tail & before_marker;
      wire value_high = window_marker & (POSITION == marker_high);
      wire value_low = window_marker & (POSITION == marker_low);
      wire tail_high = (POSITION + 7'd2 == {5'd0, tail});
      wire tail_low = (POSITION + 7'd1 == {5'd0, tail});
      wire [7:0] plain = filled[8 * index +: 8] & {8{direct}};
      wire [7:0] marks = (window_marker_value[15:8] & {8{value_high}}) | (window_marker_value[7:0] & {8{value_low}}) | (window_tail_value[15:8] & {8{tail_high}}) | (window_tail_value[7:0] & {8{tail_low}});
      if (index >= 4) begin : g_moved
        wire moved = window_marker & (POSITION >= marker_end);
        assign assembled[8 * index +: 8] = plain | marks | (filled[8 * (index - 4) +: 8] & {8{moved}});
      end else begin : g_front
        assign assembled[8 * index +: 8] = plain | marks;
      end
    end
  endgenerate

  // Pass the beat through a two-entry output register
  reg         spill_valid;
  reg [511:0] spill_data;
  reg         spill_first;
  reg         spill_last;
  reg [6:0]   spill_bytes;
  reg [7:0]   spill_conn;
  reg [31:0]  spill_seq;

  wire move = window_valid & !spill_valid;
  wire send = move & !window_drop;
  wire out_free = !frm_valid | frm_ready;
  wire out_from_spill = out_free & spill_valid;
  wire out_from_window = out_free & send;
  wire spill_load = send & !out_free;

  assign advance = !spill_valid;
  assign crc_pop = move & window_last;

  wire out_clk;
  wire spill_clk;

  rtx_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_from_spill | out_from_window),
    .test_enable (test_enable),
    .gclk        (out_clk)
  );

  rtx_clock_gate u_spill_gate (
    .clk         (clk),
    .enable      (spill_load),
    .test_enable (test_enable),
    .gclk        (spill_clk)
  );

  always @(posedge out_clk) begin
    frm_data  <= spill_valid ? spill_data : assembled;
    frm_first <= spill_valid ? spill_first : window_first;
    frm_last  <= spill_valid ? spill_last : window_last;
    frm_bytes <= spill_valid ? spill_bytes : window_bytes;
    frm_conn  <= spill_valid ? spill_conn : window_conn;
    frm_seq   <= spill_valid ? spill_seq : window_seq;
  end

  always @(posedge spill_clk) begin
    spill_data  <= assembled;
    spill_first <= window_first;
    spill_last  <= window_last;
    spill_bytes <= window_bytes;
    spill_conn  <= window_conn;
    spill_seq   <= window_seq;
  end

  always @(posedge clk) begin
    if (rst) begin
      frm_valid   <= 1'b0;
      spill_valid <= 1'b0;
    end else begin
      if (out_free)
        frm_valid <= spill_valid | send;
      spill_valid <= spill_load | (spill_valid & !out_from_spill);
    end
  end

endmodule
