// Control and configuration

module rtx_ctrl (
  input  wire        clk,
  input  wire        rst,
  input  wire        pclk,
  input  wire        prst,
  input  wire        rst_state,
  input  wire        test_enable,

  // APB
  input  wire        apb_psel,
  input  wire        apb_penable,
  input  wire        apb_pwrite,
  input  wire [11:0] apb_paddr,
  input  wire [31:0] apb_pwdata,
  output wire [31:0] apb_prdata,
  output wire        apb_pready,
  output wire        apb_pslverr,

  // connection commands
  output wire        conn_cmd_valid,
  input  wire        conn_cmd_ready,
  output wire        conn_cmd_open,
  output wire [7:0]  conn_cmd_conn,
  output wire [31:0] conn_cmd_isn,
  output wire [9:0]  conn_cmd_gen,
  input  wire        conn_cmd_done,

  // completion ring commands
  output wire        hb_cmd_valid,
  input  wire        hb_cmd_ready,
  output wire        hb_cmd_open,
  output wire [7:0]  hb_cmd_conn,
  input  wire        hb_idle,

  // framer options read
  input  wire        opt_rd_valid,
  output wire        opt_rd_ready,
  input  wire [7:0]  opt_rd_conn,
  output wire [63:0] opt_rd_data
);

  // pclk to clk command handshake
  wire        cmd_req;
  wire [2:0]  cmd_op;
  wire [7:0]  cmd_conn;
  wire [31:0] cmd_isn;
  wire [63:0] cmd_options;
  wire        cmd_ack;
  wire [63:0] read_options;

  // options macro access
  wire        opt_valid;
  wire        opt_write;
  wire [7:0]  opt_conn;
  wire [63:0] opt_wdata;
  wire        opt_grant;

  rtx_apb_regs u_regs (
    .pclk         (pclk),
    .prst         (prst),
    .test_enable  (test_enable),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .core_rst     (rst_state),
    .core_ack     (cmd_ack),
    .core_options (read_options),
    .cmd_req      (cmd_req),
    .cmd_op       (cmd_op),
    .cmd_conn     (cmd_conn),
    .cmd_isn      (cmd_isn),
    .cmd_options  (cmd_options)
  );

  rtx_cmd_exec u_exec (
    .clk            (clk),
    .rst            (rst),
    .test_enable    (test_enable),
    .cmd_req        (cmd_req),
    .cmd_op         (cmd_op),
    .cmd_conn       (cmd_conn),
    .cmd_isn        (cmd_isn),
    .cmd_options    (cmd_options),
    .cmd_ack        (cmd_ack),
    .read_options   (read_options),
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
    .opt_valid      (opt_valid),
    .opt_write      (opt_write),
    .opt_conn       (opt_conn),
    .opt_wdata      (opt_wdata),
    .opt_grant      (opt_grant),
    .opt_rdata      (opt_rd_data)
  );

  rtx_options u_options (
    .clk          (clk),
    .rst          (rst),
    .exec_valid   (opt_valid),
    .exec_write   (opt_write),
    .exec_conn    (opt_conn),
    .exec_wdata   (opt_wdata),
    .exec_grant   (opt_grant),
    .opt_rd_valid (opt_rd_valid),
    .opt_rd_ready (opt_rd_ready),
    .opt_rd_conn  (opt_rd_conn),
    .opt_rd_data  (opt_rd_data)
  );

endmodule
