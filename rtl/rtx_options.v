// Connection options memory

// The framer and the command executor share the single port. When both ask,
// the one that was not served last goes first, so neither can starve.
module rtx_options (
  input  wire        clk,
  input  wire        rst,

  // command executor
  input  wire        exec_valid,
  input  wire        exec_write,
  input  wire [7:0]  exec_conn,
  input  wire [63:0] exec_wdata,
  output wire        exec_grant,

  // framer read, data in the cycle after the transfer
  input  wire        opt_rd_valid,
  output wire        opt_rd_ready,
  input  wire [7:0]  opt_rd_conn,
  output wire [63:0] opt_rd_data
);

  reg  exec_first;
  wire framer_read;

  // arbitrate
  assign opt_rd_ready = !(exec_valid && exec_first);
  assign framer_read  = opt_rd_valid && opt_rd_ready;
  assign exec_grant   = exec_valid && !framer_read;

  always @(posedge clk) begin
    if (rst)
      exec_first <= 1'b0;
    else if (exec_grant)
      exec_first <= 1'b0;
    else if (framer_read)
      exec_first <= 1'b1;
  end

  rtx_sram_256x64 u_macro (
    .clk   (clk),
    .ce    (framer_read || exec_grant),
    .we    (exec_grant && exec_write),
    .addr  (exec_grant ? exec_conn : opt_rd_conn),
    .wdata (exec_wdata),
    .rdata (opt_rd_data)
  );

endmodule
