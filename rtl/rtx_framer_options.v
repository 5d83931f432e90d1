// Connection options lookup per FPDU

module rtx_framer_options (
  input  wire         clk,
  input  wire         rst,

  // first beats as they arrive
  input  wire         request_push,
  input  wire [7:0]   pay_conn,
  input  wire [31:0]  pay_seq,
  input  wire [13:0]  pay_len,
  input  wire [9:0]   pay_gen,
  output wire         request_room,

  // options word and open flag
  output wire         opt_rd_valid,
  input  wire         opt_rd_ready,
  output wire [7:0]   opt_rd_conn,
  input  wire [63:0]  opt_rd_data,
  output wire [7:0]   open_query_conn,
  input  wire         open_query_flag,

  // framing parameters in FPDU order
  input  wire         param_pop,
  output wire         param_valid,
  output wire         param_drop,
  output wire         param_markers,
  output wire         param_crc,
  output wire [8:0]   param_marker_start,
  output wire [14:0]  param_length,
  output wire [8:0]   param_blocks,
  output wire [31:0]  param_seq,
  output wire [7:0]   param_conn,
  output wire         param_first_marker,
  output wire         param_first_final
);

  // Queue the first beats' fields, head in entry 0
  reg  [63:0] request [0:7];
  reg  [3:0]  request_count;
  reg         request_full;
  reg  [2:0]  count;
  reg         pending_valid;
  wire [2:0]  reserved = count + {2'b00, pending_valid};
  wire        room = (reserved != 3'd4);
  wire        transfer = opt_rd_valid & opt_rd_ready;
  wire [3:0]  request_count_held = request_count - {3'd0, transfer};
  wire [3:0]  request_count_added = request_count_held + 4'd1;

  // Write the first beat's fields behind the last request held, one slot lower when the head leaves in the same cycle
  // The free slot is written in every cycle, so that pay_valid stays off the write enables.
  genvar slot;
  generate
    for (slot = 0; slot < 8; slot = slot + 1) begin : g_slot
      localparam [3:0] FREE = slot;
      localparam [3:0] LAST = slot + 1;
      wire write_here = transfer ? (request_count == LAST) : (request_count == FREE);
      always @(posedge clk) begin
        if (write_here)
          request[slot] <= {pay_gen, pay_len, pay_seq, pay_conn};
        else if (transfer)
          request[slot] <= request[(slot + 1) % 8];
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (rst) begin
      request_count <= 4'd0;
      request_full  <= 1'b0;
    end else begin
      request_count <= request_push ? request_count_added : request_count_held;
      request_full  <= request_push ? (request_count_added == 4'd8) : (request_count_held == 4'd8);
    end
  end

  assign request_room = !request_full;

  // Read one options word per FPDU while the parameter queue has room for it
  assign opt_rd_valid = (request_count != 4'd0) & room;
  assign opt_rd_conn = request[0][7:0];
  assign open_query_conn = request[0][7:0];

  // Hold the request until its options word returns
  reg        pending_open;
  reg [7:0]  pending_conn;
  reg [31:0] pending_seq;
  reg [13:0] pending_len;
  reg [9:0]  pending_gen;

  always @(posedge clk) begin
    if (rst)
      pending_valid <= 1'b0;
    else
      pending_valid <= transfer;
  end

  always @(posedge clk) begin
    if (transfer) begin
      pending_open <= open_query_flag;
      pending_conn <= request[0][7:0];
      pending_seq  <= request[0][39:8];
      pending_len  <= request[0][53:40];
      pending_gen  <= request[0][63:54];
    end
  end

  // Derive the framing parameters
  wire        accepted = pending_open & (pending_gen == opt_rd_data[20:11]);
  wire        markers = opt_rd_data[0] & accepted;
  wire [8:0]  marker_start = opt_rd_data[10:2] - pending_seq[8:0];
  wire        round_up = (pending_len[1:0] == 2'd3);
  wire [12:0] padded_words = {1'b0, pending_len[13:2]} + 13'd2 + {12'd0, round_up};
  wire [14:0] length = {padded_words, 2'b00};
  wire [8:0]  blocks = length[14:6] + {8'd0, length[5:0] != 6'd0};

  // Decide the first beat here, to keep the decision off the marker stage's critical path
  wire        length_wide = |length[14:6];
  wire        first_marker = markers & (marker_start[8:6] == 3'd0) & (length_wide | (marker_start[5:0] < length[5:0]));
  wire        fits_marked = !length_wide & (length[5:0] <= 6'd60);
  wire        fits_plain = !length_wide | (length == 15'd64);
  wire        first_final = first_marker ? fits_marked : fits_plain;

  // Bits 63:21 of the options word are not used by the framer
  wire        unused_options = ^opt_rd_data[63:21];

  // Queue the parameters
  reg [77:0] queue [0:3];
  reg [1:0]  write_pointer;
  reg [1:0]  read_pointer;

  wire [77:0] entry = {first_final, first_marker, pending_conn, pending_seq, blocks, length, marker_start, opt_rd_data[1], markers, !accepted};

  always @(posedge clk) begin
    if (pending_valid)
      queue[write_pointer] <= entry;
  end

  always @(posedge clk) begin
    if (rst) begin
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      count         <= 3'd0;
    end else begin
      if (pending_valid)
        write_pointer <= write_pointer + 2'd1;
      if (param_pop)
        read_pointer <= read_pointer + 2'd1;
      count <= count + {2'b00, pending_valid} - {2'b00, param_pop};
    end
  end

  // Pass a new entry straight to an empty queue's output, so a short FPDU is not kept waiting a cycle
  wire        queue_empty = (count == 3'd0);
  wire [77:0] head = queue_empty ? entry : queue[read_pointer];

  assign param_valid = !queue_empty | pending_valid;
  assign param_drop = head[0];
  assign param_markers = head[1];
  assign param_crc = head[2];
  assign param_marker_start = head[11:3];
  assign param_length = head[26:12];
  assign param_blocks = head[35:27];
  assign param_seq = head[67:36];
  assign param_conn = head[75:68];
  assign param_first_marker = head[76];
  assign param_first_final = head[77];

endmodule
