// Completion release engine

// Requests overlap. The next request is loaded, in a write cycle, as soon as
// the current one has issued its last read, and each entry carries its own
// request fields. A request on the connection whose read is still in flight
// starts after that read and is rewound to it if it turns out uncovered. The
// read issued beside an uncovered entry of the same connection is dropped.
//
// A release request on the connection being walked takes over at once. Una
// only advances, and stays within 2^19 bytes of every stored end, so the
// later request releases everything the earlier one would, in the same order.
// Flushes never take over, since they release with another status.
module rtx_holdback_engine (
  input  wire        clk,
  input  wire        rst,
  input  wire        test_enable,
  input  wire        read_slot,

  // release queue head
  input  wire        queue_valid,
  input  wire [7:0]  queue_conn,
  input  wire [3:0]  queue_tail,
  input  wire [19:0] queue_una,
  input  wire        queue_flush,
  output wire        load,
  input  wire [3:0]  load_head,

  // ring read
  output wire        ring_read,
  output wire [10:0] ring_read_addr,
  input  wire [19:0] ring_end,
  input  wire [54:0] ring_cookie,

  // released entries
  input  wire [1:0]  out_count,
  output wire        release_entry,
  output wire [7:0]  release_conn,
  output wire [3:0]  release_head,
  output wire        release_status,
  output wire [54:0] release_cookie,

  output wire        busy
);

  // current request
  reg        active;
  reg        tag;
  reg [3:0]  issue_ptr;
  reg [7:0]  conn;
  reg [3:0]  tail;
  reg [19:0] una;
  reg        flush;

  // read in flight
  reg        read_valid;
  reg [3:0]  read_index;

  // registered entry
  reg        entry_valid;
  reg        entry_tag;
  reg [3:0]  entry_index;
  reg [7:0]  entry_conn;
  reg [19:0] entry_una;
  reg        entry_flush;
  reg [19:0] entry_end;
  reg [54:0] entry_cookie;

  wire request_clk;
  wire entry_clk;
  wire more;
  wire takeover;
  wire [3:0] start_ptr;
  wire out_room;
  wire covered;
  wire miss;
  wire miss_here;
  wire stop;
  wire rewind;

  // load the next request once the current one has issued every read
  assign more      = issue_ptr != tail;
  assign takeover  = queue_conn == conn && !queue_flush && !flush;
  assign load      = !read_slot && queue_valid && (!active || !more || takeover);
  assign start_ptr = (read_valid && conn == queue_conn) ? issue_ptr : load_head;
  assign busy      = (active && more) || read_valid || entry_valid;

  // issue a read while the output has room for every entry in flight
  assign out_room  = !out_count[1] && !(out_count[0] && entry_valid);
  assign ring_read = active && read_slot && more && out_room;
  assign ring_read_addr = {conn, issue_ptr[2:0]};

  // coverage test on the registered entry
  assign covered = entry_una - entry_end < 20'h80000;
  assign release_entry = entry_valid && (entry_flush || covered);
  assign miss          = entry_valid && !entry_flush && !covered;
  assign miss_here     = miss && entry_conn == conn;
  assign stop          = miss && entry_tag == tag;
  assign rewind        = miss_here && entry_tag != tag;

  assign release_conn   = entry_conn;
  assign release_head   = entry_index + 4'd1;
  assign release_status = entry_flush;
  assign release_cookie = entry_cookie;

  // engine control
  always @(posedge clk) begin
    if (rst) begin
      active      <= 1'b0;
      tag         <= 1'b0;
      read_valid  <= 1'b0;
      entry_valid <= 1'b0;
    end else begin
      if (load)
        active <= 1'b1;
      else if (stop)
        active <= 1'b0;

      if (load)
        tag <= !tag;

      read_valid  <= ring_read && !miss_here;
      entry_valid <= read_valid;
    end
  end

  // walk pointer
  always @(posedge clk) begin
    if (load)
      issue_ptr <= start_ptr;
    else if (rewind)
      issue_ptr <= entry_index;
    else if (ring_read)
      issue_ptr <= issue_ptr + 4'd1;
  end

  always @(posedge clk) begin
    if (ring_read)
      read_index <= issue_ptr;
  end

  // capture the request
  rtx_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_enable),
    .gclk        (request_clk)
  );

  always @(posedge request_clk) begin
    conn  <= queue_conn;
    tail  <= queue_tail;
    una   <= queue_una;
    flush <= queue_flush;
  end

  // register the ring entry with its request fields
  rtx_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (test_enable),
    .gclk        (entry_clk)
  );

  always @(posedge entry_clk) begin
    entry_tag    <= tag;
    entry_index  <= read_index;
    entry_conn   <= conn;
    entry_una    <= una;
    entry_flush  <= flush;
    entry_end    <= ring_end;
    entry_cookie <= ring_cookie;
  end

endmodule
