// APB registers and command request

// Command data is held stable while the request is high, because every write
// that could change it ends with an error while busy. The core's options read
// result is taken when the synchronized acknowledge is first seen.
module rtx_apb_regs (
  input  wire        pclk,
  input  wire        prst,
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

  // core state, clk domain
  input  wire        core_rst,
  input  wire        core_ack,
  input  wire [63:0] core_options,

  // command to the core
  output reg         cmd_req,
  output reg  [2:0]  cmd_op,
  output reg  [7:0]  cmd_conn,
  output reg  [31:0] cmd_isn,
  output wire [63:0] cmd_options
);

  localparam [31:0] ID_VALUE = 32'h52545801;
  localparam [2:0]  OP_OPTIONS_READ = 3'd3;

  wire ack_seen;
  wire core_in_reset;

  reg         aborted;
  reg  [31:0] options_low;
  reg  [31:0] options_high;

  wire busy;
  wire access;
  wire sel_id;
  wire sel_cmd;
  wire sel_isn;
  wire sel_low;
  wire sel_high;
  wire known;
  wire bad_op;
  wire error;
  wire write_ok;
  wire read_ok;
  wire write_cmd;
  wire write_isn;
  wire write_low;
  wire write_high;
  wire done;
  wire load_result;

  wire cmd_clk;
  wire isn_clk;
  wire low_clk;
  wire high_clk;

  // synchronize core acknowledge and reset
  rtx_sync2 u_sync_ack (
    .clk (pclk),
    .d   (core_ack),
    .q   (ack_seen)
  );

  rtx_sync2 u_sync_rst (
    .clk (pclk),
    .d   (core_rst),
    .q   (core_in_reset)
  );

  assign busy = cmd_req || ack_seen;

  // decode
  assign access   = apb_psel && apb_penable;
  assign sel_id   = apb_paddr == 12'h000;
  assign sel_cmd  = apb_paddr == 12'h004;
  assign sel_isn  = apb_paddr == 12'h008;
  assign sel_low  = apb_paddr == 12'h00C;
  assign sel_high = apb_paddr == 12'h010;
  assign known    = sel_id || sel_cmd || sel_isn || sel_low || sel_high;
  assign bad_op   = apb_pwdata[2:0] == 3'd0 || apb_pwdata[2:0] > 3'd4;

  // error rules
  assign error = !known
              || (apb_pwrite && (sel_id || busy))
              || (sel_cmd && core_in_reset)
              || (sel_cmd && apb_pwrite && bad_op);

  assign write_ok   = access && apb_pwrite && !error;
  assign read_ok    = !apb_pwrite && !error;
  assign write_cmd  = write_ok && sel_cmd;
  assign write_isn  = write_ok && sel_isn;
  assign write_low  = write_ok && sel_low;
  assign write_high = write_ok && sel_high;

  assign apb_pready  = !prst;
  assign apb_pslverr = access && error;

  // read data
  assign apb_prdata = ({32{read_ok && sel_id}}   & ID_VALUE)
                    | ({32{read_ok && sel_cmd}}  & {30'd0, aborted, busy})
                    | ({32{read_ok && sel_isn}}  & cmd_isn)
                    | ({32{read_ok && sel_low}}  & options_low)
                    | ({32{read_ok && sel_high}} & options_high);

  // request handshake
  assign done        = cmd_req && ack_seen;
  assign load_result = done && !core_in_reset && cmd_op == OP_OPTIONS_READ;

  always @(posedge pclk) begin
    if (prst) begin
      cmd_req <= 1'b0;
      aborted <= 1'b0;
    end else if (core_in_reset) begin
      cmd_req <= 1'b0;
      if (cmd_req)
        aborted <= 1'b1;
    end else if (write_cmd) begin
      cmd_req <= 1'b1;
      aborted <= 1'b0;
    end else if (done) begin
      cmd_req <= 1'b0;
    end
  end

  // operation and connection
  rtx_clock_gate u_cmd_gate (
    .clk         (pclk),
    .enable      (write_cmd),
    .test_enable (test_enable),
    .gclk        (cmd_clk)
  );

  always @(posedge cmd_clk) begin
    cmd_op   <= apb_pwdata[2:0];
    cmd_conn <= apb_pwdata[15:8];
  end

  // initial sequence number
  rtx_clock_gate u_isn_gate (
    .clk         (pclk),
    .enable      (prst || write_isn),
    .test_enable (test_enable),
    .gclk        (isn_clk)
  );

  always @(posedge isn_clk) begin
    if (prst)
      cmd_isn <= 32'd0;
    else
      cmd_isn <= apb_pwdata;
  end

  // options word, written by APB or by an options read
  rtx_clock_gate u_low_gate (
    .clk         (pclk),
    .enable      (prst || write_low || load_result),
    .test_enable (test_enable),
    .gclk        (low_clk)
  );

  always @(posedge low_clk) begin
    if (prst)
      options_low <= 32'd0;
    else if (load_result)
      options_low <= core_options[31:0];
    else
      options_low <= apb_pwdata;
  end

  rtx_clock_gate u_high_gate (
    .clk         (pclk),
    .enable      (prst || write_high || load_result),
    .test_enable (test_enable),
    .gclk        (high_clk)
  );

  always @(posedge high_clk) begin
    if (prst)
      options_high <= 32'd0;
    else if (load_result)
      options_high <= core_options[63:32];
    else
      options_high <= apb_pwdata;
  end

  assign cmd_options = {options_high, options_low};

endmodule
