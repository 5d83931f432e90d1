// Rangiora-RTX retransmit engine

`include "rtx_params.vh"

module rangiora_rtx #(
  parameter HOLES = `RTX_HOLES
) (
  // clocks and resets
  input  wire         clk,
  input  wire         rst_n,
  input  wire         pclk,
  input  wire         presetn,

  // ACK events
  input  wire         ack_valid,
  output wire         ack_ready,
  input  wire [7:0]   ack_conn,
  input  wire [31:0]  ack_cum,
  input  wire [95:0]  ack_sack_start,
  input  wire [95:0]  ack_sack_end,
  input  wire [2:0]   ack_sack_valid,
  input  wire         ack_timeout,
  input  wire [19:0]  ack_reserved,

  // record and completion appends
  input  wire         rec_valid,
  output wire         rec_ready,
  input  wire         rec_kind,
  input  wire [7:0]   rec_conn,
  input  wire [31:0]  rec_seq,
  input  wire [54:0]  rec_info,

  // fetch requests
  output wire         fch_valid,
  input  wire         fch_ready,
  output wire [7:0]   fch_conn,
  output wire [31:0]  fch_seq,
  output wire [13:0]  fch_len,
  output wire [9:0]   fch_gen,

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

  // completions
  output wire         cpl_valid,
  input  wire         cpl_ready,
  output wire [7:0]   cpl_conn,
  output wire         cpl_status,
  output wire [54:0]  cpl_cookie,

  // APB
  input  wire         apb_psel,
  input  wire         apb_penable,
  input  wire         apb_pwrite,
  input  wire [11:0]  apb_paddr,
  input  wire [31:0]  apb_pwdata,
  output wire [31:0]  apb_prdata,
  output wire         apb_pready,
  output wire         apb_pslverr,

  // scan
  input  wire         scan_enable,
  input  wire         scan_mode,
  input  wire [15:0]  scan_in,
  output wire [15:0]  scan_out
);

  // reset synchronizers
  wire rst;
  wire rst_state;
  wire prst;

  rtx_reset_sync u_rst_core (
    .clk       (clk),
    .rst_pin_n (rst_n),
    .scan_mode (scan_mode),
    .rst       (rst),
    .rst_state (rst_state)
  );

  rtx_reset_sync u_rst_apb (
    .clk       (pclk),
    .rst_pin_n (presetn),
    .scan_mode (scan_mode),
    .rst       (prst),
    .rst_state ()
  );

  // connection commands
  wire        conn_cmd_valid;
  wire        conn_cmd_ready;
  wire        conn_cmd_open;
  wire [7:0]  conn_cmd_conn;
  wire [31:0] conn_cmd_isn;
  wire [9:0]  conn_cmd_gen;
  wire        conn_cmd_done;

  wire        hb_cmd_valid;
  wire        hb_cmd_ready;
  wire        hb_cmd_open;
  wire [7:0]  hb_cmd_conn;
  wire        hb_idle;

  // completion appends and release requests
  wire        cpl_app_valid;
  wire        cpl_app_ready;
  wire [7:0]  cpl_app_conn;
  wire [19:0] cpl_app_end;
  wire [54:0] cpl_app_cookie;

  wire        rel_req_valid;
  wire [7:0]  rel_req_conn;
  wire [19:0] rel_req_una;
  wire        rel_room;

  // framer lookups
  wire        opt_rd_valid;
  wire        opt_rd_ready;
  wire [7:0]  opt_rd_conn;
  wire [63:0] opt_rd_data;
  wire [7:0]  open_query_conn;
  wire        open_query_flag;

  // ACK normalizer, SACK scoreboard and hole-to-record lookup
  rtx_event_pipe #(
    .HOLES (HOLES)
  ) u_pipe (
    .clk             (clk),
    .rst             (rst),
    .test_enable     (scan_enable),
    .ack_valid       (ack_valid),
    .ack_ready       (ack_ready),
    .ack_conn        (ack_conn),
    .ack_cum         (ack_cum),
    .ack_sack_start  (ack_sack_start),
    .ack_sack_end    (ack_sack_end),
    .ack_sack_valid  (ack_sack_valid),
    .ack_timeout     (ack_timeout),
    .rec_valid       (rec_valid),
    .rec_ready       (rec_ready),
    .rec_kind        (rec_kind),
    .rec_conn        (rec_conn),
    .rec_seq         (rec_seq),
    .rec_info        (rec_info),
    .fch_valid       (fch_valid),
    .fch_ready       (fch_ready),
    .fch_conn        (fch_conn),
    .fch_seq         (fch_seq),
    .fch_len         (fch_len),
    .fch_gen         (fch_gen),
    .cmd_valid       (conn_cmd_valid),
    .cmd_ready       (conn_cmd_ready),
    .cmd_open        (conn_cmd_open),
    .cmd_conn        (conn_cmd_conn),
    .cmd_isn         (conn_cmd_isn),
    .cmd_gen         (conn_cmd_gen),
    .cmd_done        (conn_cmd_done),
    .cpl_app_valid   (cpl_app_valid),
    .cpl_app_ready   (cpl_app_ready),
    .cpl_app_conn    (cpl_app_conn),
    .cpl_app_end     (cpl_app_end),
    .cpl_app_cookie  (cpl_app_cookie),
    .rel_req_valid   (rel_req_valid),
    .rel_req_conn    (rel_req_conn),
    .rel_req_una     (rel_req_una),
    .rel_room        (rel_room),
    .open_query_conn (open_query_conn),
    .open_query_flag (open_query_flag)
  );

  // completion holdback
  rtx_holdback u_holdback (
    .clk            (clk),
    .rst            (rst),
    .test_enable    (scan_enable),
    .cpl_app_valid  (cpl_app_valid),
    .cpl_app_ready  (cpl_app_ready),
    .cpl_app_conn   (cpl_app_conn),
    .cpl_app_end    (cpl_app_end),
    .cpl_app_cookie (cpl_app_cookie),
    .rel_req_valid  (rel_req_valid),
    .rel_req_conn   (rel_req_conn),
    .rel_req_una    (rel_req_una),
    .rel_room       (rel_room),
    .cmd_valid      (hb_cmd_valid),
    .cmd_ready      (hb_cmd_ready),
    .cmd_open       (hb_cmd_open),
    .cmd_conn       (hb_cmd_conn),
    .idle           (hb_idle),
    .cpl_valid      (cpl_valid),
    .cpl_ready      (cpl_ready),
    .cpl_conn       (cpl_conn),
    .cpl_status     (cpl_status),
    .cpl_cookie     (cpl_cookie)
  );

  // resend framer
  rtx_framer u_framer (
    .clk             (clk),
    .rst             (rst),
    .test_enable     (scan_enable),
    .pay_valid       (pay_valid),
    .pay_ready       (pay_ready),
    .pay_data        (pay_data),
    .pay_first       (pay_first),
    .pay_last        (pay_last),
    .pay_bytes       (pay_bytes),
    .pay_conn        (pay_conn),
    .pay_seq         (pay_seq),
    .pay_len         (pay_len),
    .pay_gen         (pay_gen),
    .frm_valid       (frm_valid),
    .frm_ready       (frm_ready),
    .frm_data        (frm_data),
    .frm_first       (frm_first),
    .frm_last        (frm_last),
    .frm_bytes       (frm_bytes),
    .frm_conn        (frm_conn),
    .frm_seq         (frm_seq),
    .opt_rd_valid    (opt_rd_valid),
    .opt_rd_ready    (opt_rd_ready),
    .opt_rd_conn     (opt_rd_conn),
    .opt_rd_data     (opt_rd_data),
    .open_query_conn (open_query_conn),
    .open_query_flag (open_query_flag)
  );

  // APB registers, command crossing and connection options
  rtx_ctrl u_ctrl (
    .clk            (clk),
    .rst            (rst),
    .pclk           (pclk),
    .prst           (prst),
    .rst_state      (rst_state),
    .test_enable    (scan_enable),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .conn_cmd_valid (conn_cmd_valid),
    .conn_cmd_ready (conn_cmd_ready),
    .conn_cmd_open  (conn_cmd_open),
    .conn_cmd_conn  (conn_cmd_conn),
    .conn_cmd_isn   (conn_cmd_isn),
    .conn_cmd_gen   (conn_cmd_gen),
    .conn_cmd_done  (conn_cmd_done),
    .hb_cmd_valid   (hb_cmd_valid),
    .hb_cmd_ready   (hb_cmd_ready),
    .hb_cmd_open    (hb_cmd_open),
    .hb_cmd_conn    (hb_cmd_conn),
    .hb_idle        (hb_idle),
    .opt_rd_valid   (opt_rd_valid),
    .opt_rd_ready   (opt_rd_ready),
    .opt_rd_conn    (opt_rd_conn),
    .opt_rd_data    (opt_rd_data)
  );

  // scan chains are stitched after placement
  assign scan_out = 16'b0;

endmodule
