// Completion release engine

// The coverage test runs on the ring output in the cycle after the read, and
// picks the next read in that same cycle: the next entry of the walk, or the
// first entry of the next request once the walk stops. The next request waits
// in its own register with its start pointer, so a walk that stops costs no
// idle cycle.
//
// A release request on the connection being walked takes over at once. Una
// only advances and stays within 2^19 bytes of every stored end, so the later
// request releases everything the earlier one would, in the same order. An
// entry that was not covered under the older una is read again. Flushes never
// take over, since they release with another status.
module rtx_holdback_engine (
  input  wire        clk,
  input  wire        rst,
  input  wire        test_enable,
  input  wire        write_cycle,

  // release queue head
  input  wire        queue_valid,
  input  wire [7:0]  queue_conn,
  input  wire [3:0]  queue_tail,
  input  wire [19:0] queue_una,
  input  wire        queue_flush,
  output wire        queue_pop,
  input  wire [3:0]  queue_start,

  // ring read
  output wire        ring_enable,
  output wire [10:0] ring_read_addr,
  input  wire [19:0] ring_end,
  input  wire [54:0] ring_cookie,

  // released entries
  input  wire [2:0]  out_count,
  output wire        release_entry,
  output wire [7:0]  release_conn,
  output wire [3:0]  release_head,
  output wire        release_status,
  output wire [54:0] release_cookie,

  // head end updates
  output reg         end_write,
  output reg  [7:0]  end_conn,
  output reg         end_known,
  output reg  [19:0] end_value,

  output wire        busy
);

  // next request
  reg        next_valid;
  reg [7:0]  next_conn;
  reg [3:0]  next_tail;
  reg [19:0] next_una;
  reg        next_flush;
  reg [3:0]  next_start;

  // request being walked
  reg        walk_valid;
  reg [7:0]  walk_conn;
  reg [3:0]  walk_tail;
  reg [19:0] walk_una;
  reg        walk_flush;
  reg [3:0]  walk_ptr;

  // read in flight
  reg        read_valid;
  reg [3:0]  read_index;

  wire        next_clk;
  wire        walk_clk;
  wire        end_clk;
  wire        covered;
  wire        stop;
  wire        walk_more;
  wire        next_more;
  wire        same_conn;
  wire        takeover;
  wire        finish;
  wire        load;
  wire        out_room;
  wire        read_free;
  wire        continue_walk;
  wire        start_walk;
  wire        ring_read;
  wire [3:0]  read_ptr;
  wire [3:0]  end_ptr;
  wire [3:0]  start_ptr;

  // coverage of the entry read in the previous cycle
  assign covered       = walk_flush || walk_una - ring_end < 20'h80000;
  assign release_entry = read_valid && covered;
  assign stop          = read_valid && !covered;

  assign release_conn   = walk_conn;
  assign release_head   = read_index + 4'd1;
  assign release_status = walk_flush;
  assign release_cookie = ring_cookie;

  // walk control
  assign walk_more = walk_ptr != walk_tail;
  assign next_more = next_start != next_tail;
  assign same_conn = walk_valid && next_conn == walk_conn;
  assign takeover  = next_valid && same_conn && !next_flush && !walk_flush;
  assign finish    = walk_valid && !takeover && (stop || !walk_more);
  assign load      = next_valid && (!walk_valid || finish);
  assign busy      = walk_valid || next_valid || read_valid || end_write;

  // A request that follows a walk on its own connection starts where the
  // walk ended, since the head pointer has not caught up yet.
  assign end_ptr   = stop ? read_index : walk_ptr;
  assign start_ptr = same_conn ? end_ptr : next_start;

  // issue a read while the output has room for every entry in flight
  assign out_room      = out_count < 3'd2 || (out_count == 3'd2 && !read_valid);
  assign read_free     = !write_cycle && out_room;
  assign continue_walk = walk_valid && walk_more && (!read_valid || covered);
  assign start_walk    = load && next_more && !same_conn;
  assign ring_read     = read_free && (continue_walk || start_walk);
  assign read_ptr      = continue_walk ? walk_ptr : next_start;

  // The macro is enabled for any possible read, so the enable does not wait
  // for the coverage test. A read that is not used is harmless.
  assign ring_enable    = read_free && (walk_valid || next_valid);
  assign ring_read_addr = continue_walk ? {walk_conn, walk_ptr[2:0]} : {next_conn, next_start[2:0]};

  // engine control
  always @(posedge clk) begin
    if (rst) begin
      next_valid <= 1'b0;
      walk_valid <= 1'b0;
      read_valid <= 1'b0;
      end_write  <= 1'b0;
    end else begin
      if (queue_pop)
        next_valid <= 1'b1;
      else if (load || takeover)
        next_valid <= 1'b0;

      if (load)
        walk_valid <= 1'b1;
      else if (finish)
        walk_valid <= 1'b0;

      read_valid <= ring_read;
      end_write  <= stop || (release_entry && !walk_more);
    end
  end

  // walk pointer
  always @(posedge clk) begin
    if (load)
      walk_ptr <= (ring_read && start_walk) ? start_ptr + 4'd1 : start_ptr;
    else if (takeover && stop)
      walk_ptr <= read_index;
    else if (ring_read)
      walk_ptr <= walk_ptr + 4'd1;
  end

  always @(posedge clk) begin
    if (ring_read)
      read_index <= read_ptr;
  end

  // take the queue head once the next register is free
  assign queue_pop = queue_valid && !next_valid;

  rtx_clock_gate u_next_gate (
    .clk         (clk),
    .enable      (queue_pop),
    .test_enable (test_enable),
    .gclk        (next_clk)
  );

  // An entry released in this cycle has not reached the head pointer yet.
  always @(posedge next_clk) begin
    next_conn  <= queue_conn;
    next_tail  <= queue_tail;
    next_una   <= queue_una;
    next_flush <= queue_flush;
    next_start <= (release_entry && walk_conn == queue_conn) ? release_head : queue_start;
  end

  // capture the request to walk
  rtx_clock_gate u_walk_gate (
    .clk         (clk),
    .enable      (load || takeover),
    .test_enable (test_enable),
    .gclk        (walk_clk)
  );

  always @(posedge walk_clk) begin
    walk_conn  <= next_conn;
    walk_tail  <= next_tail;
    walk_una   <= next_una;
    walk_flush <= next_flush;
  end

  // record the head end where a walk ends
  rtx_clock_gate u_end_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (test_enable),
    .gclk        (end_clk)
  );

  always @(posedge end_clk) begin
    end_conn  <= walk_conn;
    end_known <= stop;
    end_value <= ring_end;
  end

endmodule
