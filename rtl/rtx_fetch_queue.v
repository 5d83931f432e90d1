// Fetch request queue

module rtx_fetch_queue (
  input  wire        clk,
  input  wire        rst,
  input  wire        test_enable,

  // credits for requests in flight
  input  wire        reserve,
  input  wire        release_credit,
  output wire        room,

  // requests from the lookup
  input  wire        push_valid,
  input  wire [7:0]  push_conn,
  input  wire [31:0] push_seq,
  input  wire [13:0] push_len,
  input  wire [9:0]  push_gen,

  // fetch port
  output reg         fch_valid,
  input  wire        fch_ready,
  output reg  [7:0]  fch_conn,
  output reg  [31:0] fch_seq,
  output reg  [13:0] fch_len,
  output reg  [9:0]  fch_gen
);

  // the output register and seven ring entries hold the eight requests
  localparam DEPTH = 7;

  wire [63:0]  push_entry = {push_gen, push_len, push_seq, push_conn};
  wire [447:0] ring_flat;
  wire         out_clk;
  reg  [3:0]   used;
  reg  [2:0]   read_ptr;
  reg  [2:0]   write_ptr;
  reg  [2:0]   ring_count;
  genvar       entry;

  wire pop = fch_valid & fch_ready;
  wire out_free = ~fch_valid | pop;
  wire ring_empty = (ring_count == 3'd0);
  wire push_direct = push_valid & out_free & ring_empty;
  wire push_ring = push_valid & ~push_direct;
  wire ring_to_out = out_free & ~ring_empty;
  wire [2:0] read_next = (read_ptr == DEPTH - 1) ? 3'd0 : read_ptr + 3'd1;
  wire [2:0] write_next = (write_ptr == DEPTH - 1) ? 3'd0 : write_ptr + 3'd1;

  // count reserved and queued requests
  // The lookup's returned credit and the port's pop arrive late, so the three
  // possible counts are formed first and those two pick one.
  wire [3:0] used_base = used + {3'd0, reserve};
  wire [3:0] used_less = used_base - 4'd1;
  wire [3:0] used_least = used_base - 4'd2;

  assign room = ~used[3];

  always @(posedge clk) begin
    if (rst)
      used <= 4'd0;
    else if (release_credit & pop)
      used <= used_least;
    else if (release_credit | pop)
      used <= used_less;
    else
      used <= used_base;
  end

  // ring entries
  generate
    for (entry = 0; entry < DEPTH; entry = entry + 1) begin : g_entry
      wire       entry_clk;
      reg [63:0] data;

      rtx_clock_gate u_gate (
        .clk         (clk),
        .enable      (push_ring & (write_ptr == entry)),
        .test_enable (test_enable),
        .gclk        (entry_clk)
      );

      always @(posedge entry_clk)
        data <= push_entry;

      assign ring_flat[64*entry +: 64] = data;
    end
  endgenerate

  // ring pointers
  always @(posedge clk) begin
    if (rst) begin
      read_ptr   <= 3'd0;
      write_ptr  <= 3'd0;
      ring_count <= 3'd0;
    end else begin
      if (push_ring)
        write_ptr <= write_next;
      if (ring_to_out)
        read_ptr <= read_next;
      ring_count <= ring_count + {2'd0, push_ring} - {2'd0, ring_to_out};
    end
  end

  // load the output register, reading the ring by a decoded select over its seven entries
  reg [63:0] ring_head;
  integer    index;

  always @* begin
    ring_head = 64'd0;
    for (index = 0; index < DEPTH; index = index + 1)
      ring_head = ring_head | ({64{read_ptr == index[2:0]}} & ring_flat[64*index +: 64]);
  end

  wire [63:0] out_entry = ring_empty ? push_entry : ring_head;

  rtx_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (push_direct | ring_to_out),
    .test_enable (test_enable),
    .gclk        (out_clk)
  );

  always @(posedge out_clk) begin
    fch_conn <= out_entry[7:0];
    fch_seq  <= out_entry[39:8];
    fch_len  <= out_entry[53:40];
    fch_gen  <= out_entry[63:54];
  end

  always @(posedge clk) begin
    if (rst)
      fch_valid <= 1'b0;
    else
      fch_valid <= push_direct | ring_to_out | (fch_valid & ~pop);
  end

endmodule
