// Completion holdback

// The ring macros are single port. Appends write them in one cycle of two and
// the release engine reads them in the other, so neither can starve the
// other. An append waits in a staging register for its write cycle.
module rtx_holdback (
  input  wire        clk,
  input  wire        rst,
  input  wire        test_enable,

  // completion appends
  input  wire        cpl_app_valid,
  output wire        cpl_app_ready,
  input  wire [7:0]  cpl_app_conn,
  input  wire [19:0] cpl_app_end,
  input  wire [54:0] cpl_app_cookie,

  // release requests
  input  wire        rel_req_valid,
  input  wire [7:0]  rel_req_conn,
  input  wire [19:0] rel_req_una,
  output reg         rel_room,

  // ring commands
  input  wire        cmd_valid,
  output wire        cmd_ready,
  input  wire        cmd_open,
  input  wire [7:0]  cmd_conn,
  output wire        idle,

  // completions
  output wire        cpl_valid,
  input  wire        cpl_ready,
  output wire [7:0]  cpl_conn,
  output wire        cpl_status,
  output wire [54:0] cpl_cookie
);

  reg         read_slot;

  reg         stage_valid;
  reg  [10:0] stage_addr;
  reg  [19:0] stage_end;
  reg  [54:0] stage_cookie;
  wire        stage_clk;

  wire [2:0]  append_slot;
  wire        append_full;
  wire        append;

  wire        flush_wait;
  wire        flush_ready;
  wire        flush;
  wire        clear;
  wire [7:0]  enqueue_conn;
  wire [3:0]  enqueue_tail;
  wire        enqueue_nonempty;
  wire        enqueue;

  wire [32:0] queue_head;
  wire [3:0]  queue_count;
  wire [3:0]  queue_count_next;
  wire        load;
  wire [3:0]  load_head;
  wire        engine_busy;

  wire        ring_read;
  wire [10:0] ring_read_addr;
  wire        ring_write;
  wire        ring_ce;
  wire [10:0] ring_addr;
  wire [77:0] ring_wdata;
  wire [77:0] ring_rdata;
  wire [2:0]  ring_rdata_unused;

  wire        release_entry;
  wire [7:0]  release_conn;
  wire [3:0]  release_head;
  wire        release_status;
  wire [54:0] release_cookie;
  wire [1:0]  out_count;
  wire [63:0] out_head;

  // alternate write and read cycles
  always @(posedge clk) begin
    if (rst)
      read_slot <= 1'b0;
    else
      read_slot <= !read_slot;
  end

  // accept an append into the staging register
  assign cpl_app_ready = (!stage_valid || !read_slot) && !append_full;
  assign append        = cpl_app_valid && cpl_app_ready;

  always @(posedge clk) begin
    if (rst)
      stage_valid <= 1'b0;
    else if (append)
      stage_valid <= 1'b1;
    else if (!read_slot)
      stage_valid <= 1'b0;
  end

  rtx_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (append),
    .test_enable (test_enable),
    .gclk        (stage_clk)
  );

  always @(posedge stage_clk) begin
    stage_addr   <= {cpl_app_conn, append_slot};
    stage_end    <= cpl_app_end;
    stage_cookie <= cpl_app_cookie;
  end

  // A waiting flush withholds the room from new events and goes in once the
  // queue holds two requests or fewer. Events already accepted on a late view
  // of rel_room then still find their entries.
  assign flush_wait  = cmd_valid && !cmd_open;
  assign flush_ready = !rel_req_valid && queue_count < 4'd3;
  assign cmd_ready   = cmd_open || flush_ready;
  assign flush       = flush_wait && flush_ready;

  // clear only when idle, which the command sequence ensures
  assign clear = cmd_valid && cmd_open;

  // queue a request for a non-empty ring with its tail snapshot
  assign enqueue_conn = rel_req_valid ? rel_req_conn : cmd_conn;
  assign enqueue      = (rel_req_valid || flush) && enqueue_nonempty;

  rtx_holdback_pointers u_pointers (
    .clk            (clk),
    .rst            (rst),
    .append_conn    (cpl_app_conn),
    .append         (append),
    .append_slot    (append_slot),
    .append_full    (append_full),
    .queue_conn     (enqueue_conn),
    .queue_tail     (enqueue_tail),
    .queue_nonempty (enqueue_nonempty),
    .load_conn      (queue_head[31:24]),
    .load_head      (load_head),
    .release_entry  (release_entry),
    .release_conn   (release_conn),
    .release_head   (release_head),
    .clear          (clear),
    .clear_conn     (cmd_conn)
  );

  rtx_holdback_fifo #(
    .WIDTH     (33),
    .ADDR_BITS (3)
  ) u_queue (
    .clk         (clk),
    .rst         (rst),
    .test_enable (test_enable),
    .push        (enqueue),
    .push_data   ({flush, enqueue_conn, enqueue_tail, rel_req_una}),
    .pop         (load),
    .head_data   (queue_head),
    .count       (queue_count)
  );

  // report room for three more requests
  assign queue_count_next = queue_count + {3'd0, enqueue} - {3'd0, load};

  always @(posedge clk) begin
    if (rst)
      rel_room <= 1'b1;
    else
      rel_room <= queue_count_next < 4'd6 && !flush_wait;
  end

  assign idle = queue_count == 4'd0 && !engine_busy;

  // release engine
  rtx_holdback_engine u_engine (
    .clk            (clk),
    .rst            (rst),
    .test_enable    (test_enable),
    .read_slot      (read_slot),
    .queue_valid    (queue_count != 4'd0),
    .queue_conn     (queue_head[31:24]),
    .queue_tail     (queue_head[23:20]),
    .queue_una      (queue_head[19:0]),
    .queue_flush    (queue_head[32]),
    .load           (load),
    .load_head      (load_head),
    .ring_read      (ring_read),
    .ring_read_addr (ring_read_addr),
    .ring_end       (ring_rdata[19:0]),
    .ring_cookie    (ring_rdata[74:20]),
    .out_count      (out_count),
    .release_entry  (release_entry),
    .release_conn   (release_conn),
    .release_head   (release_head),
    .release_status (release_status),
    .release_cookie (release_cookie),
    .busy           (engine_busy)
  );

  // ring macros, low and high halves of each entry
  assign ring_write = stage_valid && !read_slot;
  assign ring_ce    = ring_write || ring_read;
  assign ring_addr  = read_slot ? ring_read_addr : stage_addr;
  assign ring_wdata = {2'b00, 1'b1, stage_cookie, stage_end};
  assign ring_rdata_unused = ring_rdata[77:75];

  rtx_sram_2048x39 u_ring_low (
    .clk   (clk),
    .ce    (ring_ce),
    .we    (ring_write),
    .addr  (ring_addr),
    .wdata (ring_wdata[38:0]),
    .rdata (ring_rdata[38:0])
  );

  rtx_sram_2048x39 u_ring_high (
    .clk   (clk),
    .ce    (ring_ce),
    .we    (ring_write),
    .addr  (ring_addr),
    .wdata (ring_wdata[77:39]),
    .rdata (ring_rdata[77:39])
  );

  // completion output
  rtx_holdback_fifo #(
    .WIDTH     (64),
    .ADDR_BITS (1)
  ) u_out (
    .clk         (clk),
    .rst         (rst),
    .test_enable (test_enable),
    .push        (release_entry),
    .push_data   ({release_conn, release_status, release_cookie}),
    .pop         (cpl_valid && cpl_ready),
    .head_data   (out_head),
    .count       (out_count)
  );

  assign cpl_valid  = out_count != 2'd0;
  assign cpl_conn   = out_head[63:56];
  assign cpl_status = out_head[55];
  assign cpl_cookie = out_head[54:0];

endmodule
