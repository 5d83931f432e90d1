// Completion head ends

// A row holds the end of the ring's head completion when known is set. Ends
// are appended in sequence order, so a row that lags the ring holds an earlier
// end, which can only make a request look covered and cause an extra read.
module rtx_holdback_ends (
  input  wire        clk,
  input  wire        rst,
  input  wire        test_enable,

  // write port
  input  wire        write,
  input  wire [7:0]  write_conn,
  input  wire        write_known,
  input  wire [19:0] write_end,

  // ring clear on open
  input  wire        clear,
  input  wire [7:0]  clear_conn,

  // read port
  input  wire [7:0]  read_conn,
  output wire        read_known,
  output wire [19:0] read_end
);

  wire [255:0]  knowns;
  wire [5119:0] ends;

  // one row per connection
  genvar c;
  generate
    for (c = 0; c < 256; c = c + 1) begin : g_conn
      wire hit;
      wire end_clk;
      reg  known;
      reg  [19:0] head_end;

      assign hit = write && write_conn == c;

      always @(posedge clk) begin
        if (rst || (clear && clear_conn == c))
          known <= 1'b0;
        else if (hit)
          known <= write_known;
      end

      rtx_clock_gate u_gate (
        .clk         (clk),
        .enable      (hit && write_known),
        .test_enable (test_enable),
        .gclk        (end_clk)
      );

      always @(posedge end_clk)
        head_end <= write_end;

      assign knowns[c]        = known;
      assign ends[20*c +: 20] = head_end;
    end
  endgenerate

  // read port
  assign read_known = knowns[read_conn];
  assign read_end   = ends[20*read_conn +: 20];

endmodule
