// Resend framer

module rtx_framer (
  input  wire         clk,
  input  wire         rst,
  input  wire         test_enable,

  // payload
  input  wire         pay_valid,
  output wire         pay_ready,
  input  wire [511:0] pay_data,
  input  wire         pay_first,
  input  wire         pay_last,
  input  wire [6:0]   pay_bytes,
  input  wire [7:0]   pay_conn,
  input  wire [31:0]  pay_seq,
  input  wire [13:0]  pay_len,
  input  wire [9:0]   pay_gen,

  // framed stream
  output wire         frm_valid,
  input  wire         frm_ready,
  output wire [511:0] frm_data,
  output wire         frm_first,
  output wire         frm_last,
  output wire [6:0]   frm_bytes,
  output wire [7:0]   frm_conn,
  output wire [31:0]  frm_seq,

  // options lookup
  output wire         opt_rd_valid,
  input  wire         opt_rd_ready,
  output wire [7:0]   opt_rd_conn,
  input  wire [63:0]  opt_rd_data,
  output wire [7:0]   open_query_conn,
  input  wire         open_query_flag
);

  // Payload input
  wire         blocked;
  wire         beat_valid;
  wire [511:0] beat_data;
  wire         beat_take;
  wire         length_valid;
  wire [13:0]  length;
  wire         length_take;
  wire         request_push;
  wire         request_room;

  rtx_pay_input u_input (
    .clk          (clk),
    .rst          (rst),
    .test_enable  (test_enable),
    .pay_valid    (pay_valid),
    .pay_ready    (pay_ready),
    .pay_data     (pay_data),
    .pay_first    (pay_first),
    .pay_last     (pay_last),
    .pay_bytes    (pay_bytes),
    .pay_len      (pay_len),
    .request_push (request_push),
    .request_room (request_room),
    .blocked      (blocked),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_take    (beat_take),
    .length_valid (length_valid),
    .length       (length),
    .length_take  (length_take)
  );

  // Options lookup
  wire        param_pop;
  wire        param_valid;
  wire        param_drop;
  wire        param_markers;
  wire        param_crc;
  wire [8:0]  param_marker_start;
  wire [14:0] param_length;
  wire [8:0]  param_blocks;
  wire [31:0] param_seq;
  wire [7:0]  param_conn;
  wire        param_first_marker;
  wire        param_first_final;

  rtx_framer_options u_options (
    .clk                (clk),
    .rst                (rst),
    .request_push       (request_push),
    .pay_conn           (pay_conn),
    .pay_seq            (pay_seq),
    .pay_len            (pay_len),
    .pay_gen            (pay_gen),
    .request_room       (request_room),
    .opt_rd_valid       (opt_rd_valid),
    .opt_rd_ready       (opt_rd_ready),
    .opt_rd_conn        (opt_rd_conn),
    .opt_rd_data        (opt_rd_data),
    .open_query_conn    (open_query_conn),
    .open_query_flag    (open_query_flag),
    .param_pop          (param_pop),
    .param_valid        (param_valid),
    .param_drop         (param_drop),
    .param_markers      (param_markers),
    .param_crc          (param_crc),
    .param_marker_start (param_marker_start),
    .param_length       (param_length),
    .param_blocks       (param_blocks),
    .param_seq          (param_seq),
    .param_conn         (param_conn),
    .param_first_marker (param_first_marker),
    .param_first_final  (param_first_final)
  );

  // MPA header, pad and CRC slot
  wire         advance_in;
  wire [511:0] block_next;
  wire         block_load;
  wire         block_first;
  wire         block_data;
  wire         block_last;
  wire [3:0]   block_rewind;
  wire         block_valid;
  wire [511:0] block;

  rtx_framer_mpa u_mpa (
    .clk          (clk),
    .rst          (rst),
    .test_enable  (test_enable),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_take    (beat_take),
    .length_valid (length_valid),
    .length       (length),
    .length_take  (length_take),
    .advance      (advance_in),
    .block_next   (block_next),
    .block_load   (block_load),
    .block_first  (block_first),
    .block_data   (block_data),
    .block_last   (block_last),
    .block_rewind (block_rewind),
    .block_valid  (block_valid),
    .block        (block)
  );

  // CRC32c
  wire        crc_pop;
  wire [31:0] crc_value;

  rtx_crc32c u_crc (
    .clk          (clk),
    .rst          (rst),
    .test_enable  (test_enable),
    .block_next   (block_next),
    .block_load   (block_load),
    .block_first  (block_first),
    .block_data   (block_data),
    .block_last   (block_last),
    .block_rewind (block_rewind),
    .block_valid  (block_valid),
    .advance      (advance_in),
    .result_pop   (crc_pop),
    .result       (crc_value)
  );

  // Markers and window select
  wire         advance_out;
  wire         window_valid;
  wire [511:0] window;
  wire         window_marker;
  wire [5:0]   window_marker_at;
  wire [15:0]  window_marker_value;
  wire [1:0]   window_tail;
  wire [15:0]  window_tail_value;
  wire [15:0]  window_word_keep;
  wire [15:0]  window_crc_word;
  wire         window_crc;
  wire         window_drop;
  wire         window_first;
  wire         window_last;
  wire [6:0]   window_bytes;
  wire [7:0]   window_conn;
  wire [31:0]  window_seq;

  rtx_framer_marker u_marker (
    .clk                 (clk),
    .rst                 (rst),
    .test_enable         (test_enable),
    .block_valid         (block_valid),
    .block               (block),
    .advance_in          (advance_in),
    .param_valid         (param_valid),
    .param_drop          (param_drop),
    .param_markers       (param_markers),
    .param_crc           (param_crc),
    .param_marker_start  (param_marker_start),
    .param_length        (param_length),
    .param_blocks        (param_blocks),
    .param_seq           (param_seq),
    .param_conn          (param_conn),
    .param_first_marker  (param_first_marker),
    .param_first_final   (param_first_final),
    .param_pop           (param_pop),
    .advance_out         (advance_out),
    .window_valid        (window_valid),
    .window              (window),
    .window_marker       (window_marker),
    .window_marker_at    (window_marker_at),
    .window_marker_value (window_marker_value),
    .window_tail         (window_tail),
    .window_tail_value   (window_tail_value),
    .window_word_keep    (window_word_keep),
    .window_crc_word     (window_crc_word),
    .window_crc          (window_crc),
    .window_drop         (window_drop),
    .window_first        (window_first),
    .window_last         (window_last),
    .window_bytes        (window_bytes),
    .window_conn         (window_conn),
    .window_seq          (window_seq)
  );

  // Output assembly
  rtx_framer_output u_output (
    .clk                 (clk),
    .rst                 (rst),
    .test_enable         (test_enable),
    .window_valid        (window_valid),
    .window              (window),
    .window_marker       (window_marker),
    .window_marker_at    (window_marker_at),
    .window_marker_value (window_marker_value),
    .window_tail         (window_tail),
    .window_tail_value   (window_tail_value),
    .window_word_keep    (window_word_keep),
    .window_crc_word     (window_crc_word),
    .window_crc          (window_crc),
    .window_drop         (window_drop),
    .window_first        (window_first),
    .window_last         (window_last),
    .window_bytes        (window_bytes),
    .window_conn         (window_conn),
    .window_seq          (window_seq),
    .advance             (advance_out),
    .crc_value           (crc_value),
    .crc_pop             (crc_pop),
    .frm_valid           (frm_valid),
    .frm_ready           (frm_ready),
    .frm_data            (frm_data),
    .frm_first           (frm_first),
    .frm_last            (frm_last),
    .frm_bytes           (frm_bytes),
    .frm_conn            (frm_conn),
    .frm_seq             (frm_seq)
  );

  assign blocked = !advance_out;

endmodule
