// Record tail and head group tables

module rtx_rec_tables (
  input  wire       clk,
  input  wire       test_enable,

  // writes
  input  wire       tail_write,
  input  wire [7:0] tail_write_conn,
  input  wire [4:0] tail_write_data,
  input  wire       head_write,
  input  wire [7:0] head_write_conn,
  input  wire [2:0] head_write_data,

  // reads
  input  wire [7:0] tail_read_conn,
  output wire [4:0] tail_read_data,
  input  wire [7:0] head_read_conn,
  output wire [2:0] head_read_data
);

  wire [1279:0] tail_rows;
  wire [767:0]  head_rows;
  genvar        row;

  // one clock gate per row and table
  generate
    for (row = 0; row < 256; row = row + 1) begin : g_row
      wire      tail_clk;
      wire      head_clk;
      reg [4:0] tail;
      reg [2:0] head;

      rtx_clock_gate u_tail_gate (
        .clk         (clk),
        .enable      (tail_write & (tail_write_conn == row)),
        .test_enable (test_enable),
        .gclk        (tail_clk)
      );

      rtx_clock_gate u_head_gate (
        .clk         (clk),
        .enable      (head_write & (head_write_conn == row)),
        .test_enable (test_enable),
        .gclk        (head_clk)
      );

      always @(posedge tail_clk)
        tail <= tail_write_data;

      always @(posedge head_clk)
        head <= head_write_data;

      assign tail_rows[row*5 +: 5] = tail;
      assign head_rows[row*3 +: 3] = head;
    end
  endgenerate

  // read ports
  assign tail_read_data = tail_rows[tail_read_conn*5 +: 5];
  assign head_read_data = head_rows[head_read_conn*3 +: 3];

endmodule
