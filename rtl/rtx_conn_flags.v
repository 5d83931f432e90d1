// Connection open flags and pending timeouts

module rtx_conn_flags (
  input  wire       clk,
  input  wire       rst,

  // command updates
  input  wire       open_clear,
  input  wire [7:0] open_clear_conn,
  input  wire       open_set,
  input  wire       pending_clear,
  input  wire [7:0] command_conn,

  // timeout refusals and replays
  input  wire       pending_set,
  input  wire [7:0] pending_set_conn,
  input  wire       replay_taken,

  // flag reads
  input  wire [7:0] query_conn,
  output wire       query_flag,
  input  wire [7:0] event_conn,
  output wire       event_flag,
  input  wire [7:0] append_conn,
  output wire       append_flag,

  // lowest connection with a pending timeout
  output reg        replay_valid,
  output reg  [7:0] replay_conn
);

  reg  [255:0] open_flag;
  reg  [255:0] pending;
  reg  [255:0] pending_left;
  reg          replay_clear;
  reg  [7:0]   replay_clear_conn;
  reg  [15:0]  replay_clear_block;
  reg  [15:0]  replay_clear_row;
  reg  [15:0]  block_any;
  reg  [63:0]  block_low;
  reg  [3:0]   block_sel;
  reg  [3:0]   row_sel;
  integer      block;
  integer      bit_index;
  genvar       conn;

  // update one flag pair per connection
  generate
    for (conn = 0; conn < 256; conn = conn + 1) begin : g_conn
      wire clear_open = open_clear & (open_clear_conn == conn);
      wire set_open = open_set & (command_conn == conn);
      wire clear_pending = (pending_clear & (command_conn == conn)) | (replay_clear & (replay_clear_conn == conn));
      wire set_pending = pending_set & (pending_set_conn == conn);

      always @(posedge clk) begin
        if (rst) begin
          open_flag[conn] <= 1'b0;
          pending[conn]   <= 1'b0;
        end else begin
          open_flag[conn] <= set_open | (open_flag[conn] & ~clear_open);
          pending[conn]   <= ~clear_pending & (set_pending | pending[conn]);
        end
      end
    end
  endgenerate

  // read ports
  assign query_flag  = open_flag[query_conn];
  assign event_flag  = open_flag[event_conn];
  assign append_flag = open_flag[append_conn];

  // A replay clears its bit one cycle after it is taken, which keeps the
  // late ACK handshake off the 256 pending bits. The encoder masks that bit
  // meanwhile so that the next slot cannot replay the connection again.
  // The mask is kept decoded as block and row, to keep the decoder off the encoder's path.
  always @(posedge clk) begin
    if (rst)
      replay_clear <= 1'b0;
    else
      replay_clear <= replay_taken;
    replay_clear_conn  <= replay_conn;
    replay_clear_block <= 16'd1 << replay_conn[7:4];
    replay_clear_row   <= 16'd1 << replay_conn[3:0];
  end

  // find the lowest pending connection in blocks of sixteen
  always @* begin
    for (block = 0; block < 16; block = block + 1)
      for (bit_index = 0; bit_index < 16; bit_index = bit_index + 1)
        pending_left[block*16 + bit_index] = pending[block*16 + bit_index] & ~(replay_clear & replay_clear_block[block] & replay_clear_row[bit_index]);
    for (block = 0; block < 16; block = block + 1) begin
      block_any[block] = |pending_left[block*16 +: 16];
      block_low[block*4 +: 4] = 4'd0;
      for (bit_index = 15; bit_index >= 0; bit_index = bit_index - 1)
        if (pending_left[block*16 + bit_index])
          block_low[block*4 +: 4] = bit_index[3:0];
    end
    block_sel = 4'd0;
    for (block = 15; block >= 0; block = block - 1)
      if (block_any[block])
        block_sel = block[3:0];
    row_sel = block_low[block_sel*4 +: 4];
  end

  // register the replay choice
  always @(posedge clk) begin
    if (rst) begin
      replay_valid <= 1'b0;
      replay_conn  <= 8'd0;
    end else begin
      replay_valid <= |block_any;
      replay_conn  <= {block_sel, row_sel};
    end
  end

endmodule
