// Completion holdback

// The ring macros are single port. Appends write them in even cycles from a
// staging register, and the release engine reads them in every cycle that no
// append writes.
//
// A release request is registered, then the ring pointers and the head end of
// its connection are read into a check register. From there it is dropped
// when the ring is empty or the known head end is not covered, merged into
// the last queued request of the same connection, or queued.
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
  reg         stage_first;
  wire        stage_clk;

  wire [2:0]  append_slot;
  wire        append_full;
  wire        append_empty;
  wire        append;

  wire        flush_wait;
  wire        flush_ready;
  wire        flush;
  wire        clear;
  wire        request_take;
  wire        request_clk;
  reg         request_valid;
  reg         request_flush;
  reg  [7:0]  request_conn;
  reg  [19:0] request_una;

  wire [3:0]  ring_head;
  wire [3:0]  ring_tail;
  wire        head_known;
  wire [19:0] head_end;
  wire        check_clk;
  reg         check_valid;
  reg         check_flush;
  reg  [7:0]  check_conn;
  reg  [19:0] check_una;
  reg  [3:0]  check_head;
  reg  [3:0]  check_tail;
  reg         check_known;
  reg  [19:0] check_end;
  wire        check_keep;

  reg  [7:0]  last_conn;
  reg         last_flush;
  wire        last_present;
  wire        merge;
  wire        enqueue;

  wire [32:0] queue_head;
  wire [4:0]  queue_count;
  wire [4:0]  queue_count_next;
  wire        queue_pop;
  wire [3:0]  queue_start;
  wire        engine_busy;

  wire        end_write;
  wire [7:0]  end_conn;
  wire        end_known;
  wire [19:0] end_value;
  wire        ends_write;
  wire [7:0]  ends_conn;
  wire        ends_known;
  wire [19:0] ends_end;

  wire        ring_enable;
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
  wire [2:0]  out_count;
  wire [63:0] out_head;

  // even cycles write, others read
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
    if (rst) begin
      stage_valid <= 1'b0;
      stage_first <= 1'b0;
    end else begin
      if (append)
        stage_valid <= 1'b1;
      else if (!read_slot)
        stage_valid <= 1'b0;
      stage_first <= append && append_empty;
    end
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
  assign flush_ready = !rel_req_valid && queue_count < 5'd3;
  assign cmd_ready   = cmd_open || flush_ready;
  assign flush       = flush_wait && flush_ready;

  // clear only when idle, which the command sequence ensures
  assign clear = cmd_valid && cmd_open;

  // register a new request
  assign request_take = rel_req_valid || flush;

  always @(posedge clk) begin
    if (rst)
      request_valid <= 1'b0;
    else
      request_valid <= request_take;
  end

  rtx_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (request_take),
    .test_enable (test_enable),
    .gclk        (request_clk)
  );

  always @(posedge request_clk) begin
    request_flush <= !rel_req_valid;
    request_conn  <= rel_req_valid ? rel_req_conn : cmd_conn;
    request_una   <= rel_req_una;
  end

  // read the ring state of the request
  rtx_holdback_pointers u_pointers (
    .clk           (clk),
    .rst           (rst),
    .append_conn   (cpl_app_conn),
    .append        (append),
    .append_slot   (append_slot),
    .append_full   (append_full),
    .append_empty  (append_empty),
    .queue_conn    (request_conn),
    .queue_head    (ring_head),
    .queue_tail    (ring_tail),
    .load_conn     (queue_head[31:24]),
    .load_head     (queue_start),
    .release_entry (release_entry),
    .release_conn  (release_conn),
    .release_head  (release_head),
    .clear         (clear),
    .clear_conn    (cmd_conn)
  );

  // An engine write takes the port, and a first append that meets it is
  // dropped. That only leaves the row unknown or holding an earlier end.
  assign ends_write = end_write || stage_first;
  assign ends_conn  = end_write ? end_conn : stage_addr[10:3];
  assign ends_known = end_write ? end_known : 1'b1;
  assign ends_end   = end_write ? end_value : stage_end;

  rtx_holdback_ends u_ends (
    .clk         (clk),
    .rst         (rst),
    .test_enable (test_enable),
    .write       (ends_write),
    .write_conn  (ends_conn),
    .write_known (ends_known),
    .write_end   (ends_end),
    .clear       (clear),
    .clear_conn  (cmd_conn),
    .read_conn   (request_conn),
    .read_known  (head_known),
    .read_end    (head_end)
  );

  always @(posedge clk) begin
    if (rst)
      check_valid <= 1'b0;
    else
      check_valid <= request_valid;
  end

  rtx_clock_gate u_check_gate (
    .clk         (clk),
    .enable      (request_valid),
    .test_enable (test_enable),
    .gclk        (check_clk)
  );

  always @(posedge check_clk) begin
    check_flush <= request_flush;
    check_conn  <= request_conn;
    check_una   <= request_una;
    check_head  <= ring_head;
    check_tail  <= ring_tail;
    check_known <= head_known;
    check_end   <= head_end;
  end

  // drop a request that can release nothing
  assign check_keep = check_valid && check_head != check_tail && (check_flush || !check_known || check_una - check_end < 20'h80000);

  // merge into the last queued request of the same connection
  assign last_present = queue_count > 5'd1 || (queue_count == 5'd1 && !queue_pop);
  assign merge        = check_keep && !check_flush && last_present && !last_flush && last_conn == check_conn;
  assign enqueue      = check_keep && !merge;

  always @(posedge clk) begin
    if (enqueue) begin
      last_conn  <= check_conn;
      last_flush <= check_flush;
    end
  end

  rtx_holdback_fifo #(
    .WIDTH     (33),
    .ADDR_BITS (4)
  ) u_queue (
    .clk         (clk),
    .rst         (rst),
    .test_enable (test_enable),
    .push        (enqueue),
    .merge       (merge),
    .push_data   ({check_flush, check_conn, check_tail, check_una}),
    .pop         (queue_pop),
    .head_data   (queue_head),
    .count       (queue_count)
  );

  // Report room for three more requests. Requests in the two registers ahead
  // of the queue are counted as queued.
  assign queue_count_next = queue_count + {4'd0, enqueue} - {4'd0, queue_pop} + {4'd0, rel_req_valid} + {4'd0, request_valid};

  always @(posedge clk) begin
    if (rst)
      rel_room <= 1'b1;
    else
      rel_room <= queue_count_next < 5'd14 && !flush_wait;
  end

  assign idle = queue_count == 5'd0 && !request_valid && !check_valid && !engine_busy;

  // release engine
  rtx_holdback_engine u_engine (
    .clk            (clk),
    .rst            (rst),
    .test_enable    (test_enable),
    .write_cycle    (ring_write),
    .queue_valid    (queue_count != 5'd0),
    .queue_conn     (queue_head[31:24]),
    .queue_tail     (queue_head[23:20]),
    .queue_una      (queue_head[19:0]),
    .queue_flush    (queue_head[32]),
    .queue_pop      (queue_pop),
    .queue_start    (queue_start),
    .ring_enable    (ring_enable),
    .ring_read_addr (ring_read_addr),
    .ring_end       (ring_rdata[19:0]),
    .ring_cookie    (ring_rdata[74:20]),
    .out_count      (out_count),
    .release_entry  (release_entry),
    .release_conn   (release_conn),
    .release_head   (release_head),
    .release_status (release_status),
    .release_cookie (release_cookie),
    .end_write      (end_write),
    .end_conn       (end_conn),
    .end_known      (end_known),
    .end_value      (end_value),
    .busy           (engine_busy)
  );

  // ring macros, low and high halves of each entry
  assign ring_write = stage_valid && !read_slot;
  assign ring_ce    = ring_write || ring_enable;
  assign ring_addr  = ring_write ? stage_addr : ring_read_addr;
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
    .ADDR_BITS (2)
  ) u_out (
    .clk         (clk),
    .rst         (rst),
    .test_enable (test_enable),
    .push        (release_entry),
    .merge       (1'b0),
    .push_data   ({release_conn, release_status, release_cookie}),
    .pop         (cpl_valid && cpl_ready),
    .head_data   (out_head),
    .count       (out_count)
  );

  assign cpl_valid  = out_count != 3'd0;
  assign cpl_conn   = out_head[63:56];
  assign cpl_status = out_head[55];
  assign cpl_cookie = out_head[54:0];

endmodule
