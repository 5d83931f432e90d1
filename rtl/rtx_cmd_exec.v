// Connection command executor

// After a core reset a request is taken only once it has been seen low, so a
// request left over from before the reset is never run. A request that drops
// while a command runs (an APB reset) gets no acknowledge, and a new request
// is taken after the command ends.
module rtx_cmd_exec (
  input  wire        clk,
  input  wire        rst,
  input  wire        test_enable,

  // request from the APB side, pclk domain
  input  wire        cmd_req,
  input  wire [2:0]  cmd_op,
  input  wire [7:0]  cmd_conn,
  input  wire [31:0] cmd_isn,
  input  wire [63:0] cmd_options,
  output reg         cmd_ack,
  output reg  [63:0] read_options,

  // connection state in the event pipeline
  output wire        conn_cmd_valid,
  input  wire        conn_cmd_ready,
  output wire        conn_cmd_open,
  output wire [7:0]  conn_cmd_conn,
  output wire [31:0] conn_cmd_isn,
  output wire [9:0]  conn_cmd_gen,
  input  wire        conn_cmd_done,

  // completion ring
  output wire        hb_cmd_valid,
  input  wire        hb_cmd_ready,
  output wire        hb_cmd_open,
  output wire [7:0]  hb_cmd_conn,
  input  wire        hb_idle,

  // options macro
  output wire        opt_valid,
  output wire        opt_write,
  output wire [7:0]  opt_conn,
  output wire [63:0] opt_wdata,
  input  wire        opt_grant,
  input  wire [63:0] opt_rdata
);

  localparam [2:0] OP_OPEN          = 3'd1;
  localparam [2:0] OP_CLOSE         = 3'd2;
  localparam [2:0] OP_OPTIONS_READ  = 3'd3;
  localparam [2:0] OP_OPTIONS_WRITE = 3'd4;

  localparam [3:0] ST_WAIT_LOW   = 4'd0;
  localparam [3:0] ST_IDLE       = 4'd1;
  localparam [3:0] ST_START      = 4'd2;
  localparam [3:0] ST_CLOSE_SEND = 4'd3;
  localparam [3:0] ST_CLOSE_WAIT = 4'd4;
  localparam [3:0] ST_FLUSH_SEND = 4'd5;
  localparam [3:0] ST_FLUSH_WAIT = 4'd6;
  localparam [3:0] ST_OPT_WRITE  = 4'd7;
  localparam [3:0] ST_OPT_READ   = 4'd8;
  localparam [3:0] ST_OPT_LOAD   = 4'd9;
  localparam [3:0] ST_CLEAR_SEND = 4'd10;
  localparam [3:0] ST_OPEN_SEND  = 4'd11;
  localparam [3:0] ST_OPEN_WAIT  = 4'd12;

  wire req_seen;
  wire capture;
  wire running;
  wire finish;
  wire dropped;
  wire is_open;
  wire capture_clk;
  wire result_clk;

  reg [3:0]  state;
  reg [3:0]  state_next;
  reg        req_dropped;

  reg [2:0]  op;
  reg [7:0]  conn;
  reg [31:0] isn;
  reg [63:0] options;

  // synchronize the request
  rtx_sync2 u_sync_req (
    .clk (clk),
    .d   (cmd_req),
    .q   (req_seen)
  );

  assign capture = state == ST_IDLE && req_seen;
  assign running = state != ST_WAIT_LOW && state != ST_IDLE;
  assign is_open = op == OP_OPEN;
  assign dropped = req_dropped || !req_seen;

  // sequence the steps of each command
  always @(*) begin
    state_next = state;
    case (state)
      ST_WAIT_LOW:
        if (!req_seen)
          state_next = ST_IDLE;
      ST_IDLE:
        if (req_seen)
          state_next = ST_START;
      ST_START:
        case (op)
          OP_OPEN:          state_next = ST_CLOSE_SEND;
          OP_CLOSE:         state_next = ST_CLOSE_SEND;
          OP_OPTIONS_READ:  state_next = ST_OPT_READ;
          OP_OPTIONS_WRITE: state_next = ST_OPT_WRITE;
          default:          state_next = ST_WAIT_LOW;
        endcase
      ST_CLOSE_SEND:
        if (conn_cmd_ready)
          state_next = conn_cmd_done ? ST_FLUSH_SEND : ST_CLOSE_WAIT;
      ST_CLOSE_WAIT:
        if (conn_cmd_done)
          state_next = ST_FLUSH_SEND;
      ST_FLUSH_SEND:
        if (hb_cmd_ready)
          state_next = is_open ? ST_FLUSH_WAIT : ST_WAIT_LOW;
      ST_FLUSH_WAIT:
        if (hb_idle)
          state_next = ST_OPT_WRITE;
      ST_OPT_WRITE:
        if (opt_grant)
          state_next = is_open ? ST_CLEAR_SEND : ST_WAIT_LOW;
      ST_OPT_READ:
        if (opt_grant)
          state_next = ST_OPT_LOAD;
      ST_OPT_LOAD:
        state_next = ST_WAIT_LOW;
      ST_CLEAR_SEND:
        if (hb_cmd_ready)
          state_next = ST_OPEN_SEND;
      ST_OPEN_SEND:
        if (conn_cmd_ready)
          state_next = conn_cmd_done ? ST_WAIT_LOW : ST_OPEN_WAIT;
      ST_OPEN_WAIT:
        if (conn_cmd_done)
          state_next = ST_WAIT_LOW;
      default:
        state_next = ST_WAIT_LOW;
    endcase
  end

  // a command ends when a running step moves to the wait state
  assign finish = running && state_next == ST_WAIT_LOW;

  // state, acknowledge and dropped request
  always @(posedge clk) begin
    if (rst) begin
      state       <= ST_WAIT_LOW;
      cmd_ack     <= 1'b0;
      req_dropped <= 1'b0;
    end else begin
      if (finish && dropped)
        state <= ST_IDLE;
      else
        state <= state_next;

      if (finish && !dropped)
        cmd_ack <= 1'b1;
      else if (!req_seen)
        cmd_ack <= 1'b0;

      if (capture)
        req_dropped <= 1'b0;
      else if (running && !req_seen)
        req_dropped <= 1'b1;
    end
  end

  // capture the command data once the request is seen
  rtx_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (test_enable),
    .gclk        (capture_clk)
  );

  always @(posedge capture_clk) begin
    op      <= cmd_op;
    conn    <= cmd_conn;
    isn     <= cmd_isn;
    options <= cmd_options;
  end

  // hold the options read result while acknowledged
  rtx_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (state == ST_OPT_LOAD),
    .test_enable (test_enable),
    .gclk        (result_clk)
  );

  always @(posedge result_clk)
    read_options <= opt_rdata;

  // step outputs
  assign conn_cmd_valid = state == ST_CLOSE_SEND || state == ST_OPEN_SEND;
  assign conn_cmd_open  = state == ST_OPEN_SEND;
  assign conn_cmd_conn  = conn;
  assign conn_cmd_isn   = isn;
  assign conn_cmd_gen   = options[20:11];

  assign hb_cmd_valid = state == ST_FLUSH_SEND || state == ST_CLEAR_SEND;
  assign hb_cmd_open  = state == ST_CLEAR_SEND;
  assign hb_cmd_conn  = conn;

  assign opt_valid = state == ST_OPT_WRITE || state == ST_OPT_READ;
  assign opt_write = state == ST_OPT_WRITE;
  assign opt_conn  = conn;
  assign opt_wdata = options;

endmodule
