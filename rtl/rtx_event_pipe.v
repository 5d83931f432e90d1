// ACK event pipeline

`include "rtx_params.vh"

module rtx_event_pipe #(
  parameter HOLES = `RTX_HOLES
) (
  input  wire         clk,
  input  wire         rst,
  input  wire         test_enable,

  // ACK events
  input  wire         ack_valid,
  output wire         ack_ready,
  input  wire [7:0]   ack_conn,
  input  wire [31:0]  ack_cum,
  input  wire [95:0]  ack_sack_start,
  input  wire [95:0]  ack_sack_end,
  input  wire [2:0]   ack_sack_valid,
  input  wire         ack_timeout,

  // record and completion appends
  input  wire         rec_valid,
  output wire         rec_ready,
  input  wire         rec_kind,
  input  wire [7:0]   rec_conn,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [31:0]  rec_seq,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire [54:0]  rec_info,

  // fetch requests
  output wire         fch_valid,
  input  wire         fch_ready,
  output wire [7:0]   fch_conn,
  output wire [31:0]  fch_seq,
  output wire [13:0]  fch_len,
  output wire [9:0]   fch_gen,

  // connection commands
  input  wire         cmd_valid,
  output wire         cmd_ready,
  input  wire         cmd_open,
  input  wire [7:0]   cmd_conn,
  input  wire [31:0]  cmd_isn,
  input  wire [9:0]   cmd_gen,
  output wire         cmd_done,

  // completion appends to the holdback
  output wire         cpl_app_valid,
  input  wire         cpl_app_ready,
  output wire [7:0]   cpl_app_conn,
  output wire [19:0]  cpl_app_end,
  output wire [54:0]  cpl_app_cookie,

  // release requests
  output wire         rel_req_valid,
  output wire [7:0]   rel_req_conn,
  output wire [19:0]  rel_req_una,
  input  wire         rel_room,

  // open flag lookup for the framer
  input  wire [7:0]   open_query_conn,
  output wire         open_query_flag
);

  localparam COMMAND_IDLE        = 3'd0;
  localparam COMMAND_OPEN_SLOT   = 3'd1;
  localparam COMMAND_OPEN_INJECT = 3'd2;
  localparam COMMAND_OPEN_WAIT   = 3'd3;
  localparam COMMAND_OPEN_FINISH = 3'd4;
  localparam COMMAND_CLOSE_WAIT  = 3'd5;

  reg          phase;
  reg          ack_ready_q;
  reg  [2:0]   command_state;
  reg  [2:0]   command_count;
  reg  [7:0]   command_conn;
  reg  [31:0]  command_isn;
  reg  [9:0]   command_gen;
  reg          command_done;
  reg          c1_valid;
  reg          c1_replay;
  reg          c1_open;
  reg          c1_timeout;
  reg  [7:0]   c1_conn;
  reg  [2:0]   c1_sack_valid;
  reg  [31:0]  c1_cum;
  reg  [95:0]  c1_sack_start;
  reg  [95:0]  c1_sack_end;
  reg          c2_valid;
  reg          c2_replay;
  reg          c2_open;
  reg          c2_timeout;
  reg  [7:0]   c2_conn;
  reg          c3_valid;
  reg          c3_replay;
  reg          c3_open;
  reg          c3_timeout;
  reg  [7:0]   c3_conn;
  wire         command_clk;
  wire         c1_clk;
  wire         event_flag;
  wire         append_flag;
  wire [7:0]   append_flag_conn;
  wire         replay_valid;
  wire [7:0]   replay_conn;
  wire [31:0]  c3_cum;
  wire [59:0]  c3_start_offset;
  wire [59:0]  c3_end_offset;
  wire [59:0]  c3_start_abs;
  wire [59:0]  c3_end_abs;
  wire [2:0]   c3_keep;
  wire [2:0]   c3_start_final;
  wire [2:0]   c3_end_final;
  wire [2:0]   c3_start_order;
  wire [2:0]   c3_end_order;
  wire         fetch_room;
  wire         c4_valid;
  wire [19:0]  c4_una;
  wire         reserve;
  wire         pending_set;
  wire [7:0]   pending_conn;
  wire         c5_valid;
  wire         c5_request;
  wire         c5_head_update;
  wire [7:0]   c5_conn;
  wire [18:0]  c5_hole;
  wire [31:0]  c5_una;
  wire [9:0]   c5_gen;
  wire         event_head_write;
  wire [7:0]   event_head_conn;
  wire [2:0]   event_head_group;
  wire         release_credit;
  wire         push_valid;
  wire [7:0]   push_conn;
  wire [31:0]  push_seq;
  wire [13:0]  push_len;
  wire [9:0]   push_gen;
  wire [7:0]   tail_read_conn;
  wire [4:0]   tail_read_data;
  wire [7:0]   head_read_conn;
  wire [2:0]   head_read_data;
  wire         tail_write;
  wire [7:0]   tail_write_conn;
  wire [4:0]   tail_write_data;
  wire         append_coarse_enable;
  wire         append_coarse_write;
  wire [7:0]   append_coarse_conn;
  wire [170:0] append_coarse_wdata;
  wire [167:0] coarse_rdata;
  wire [3:0]   append_bank_write;
  wire [10:0]  append_bank_addr;
  wire         append_bank_clear;
  wire [33:0]  append_bank_data;
  wire         open_init_done;
  wire         completion_held;

  // slot phase, 0 in the first cycle after reset
  always @(posedge clk) begin
    if (rst)
      phase <= 1'b0;
    else
      phase <= ~phase;
  end

  wire slot = ~phase;
  wire command_take = cmd_valid & cmd_ready;
  wire open_inject = (command_state == COMMAND_OPEN_INJECT);
  wire open_busy = (command_state == COMMAND_OPEN_SLOT) | open_inject | (command_state == COMMAND_OPEN_WAIT) | (command_state == COMMAND_OPEN_FINISH);
  wire open_init = (command_state == COMMAND_OPEN_WAIT) & (command_count == 3'd4);
  wire open_finish = (command_state == COMMAND_OPEN_FINISH) & (command_count == 3'd2) & ~completion_held;
  wire close_finish = (command_state == COMMAND_CLOSE_WAIT) & (command_count == 3'd5) & ~completion_held;

  // Give the slot to a command, then an ACK, then a timeout replay. Ready is
  // registered from rel_room a cycle early, which is safe because release
  // requests leave U1 in even cycles only, and rel_room guarantees room for
  // the three events that may still be ahead of it.
  always @(posedge clk) begin
    if (rst)
      ack_ready_q <= 1'b0;
    else
      ack_ready_q <= phase & rel_room & (command_state != COMMAND_OPEN_SLOT);
  end

  assign ack_ready = ack_ready_q;

  wire ack_take = ack_valid & ack_ready_q;
  wire replay_take = slot & ~open_inject & ~ack_take & replay_valid;

  // command register
  assign cmd_ready = (command_state == COMMAND_IDLE) & ~rst;
  assign cmd_done = command_done;

  rtx_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (command_take),
    .test_enable (test_enable),
    .gclk        (command_clk)
  );

  always @(posedge command_clk) begin
    command_conn <= cmd_conn;
    command_isn  <= cmd_isn;
    command_gen  <= cmd_gen;
  end

  // command sequence, waiting for events accepted before the command to pass U2
  always @(posedge clk) begin
    if (rst) begin
      command_state <= COMMAND_IDLE;
      command_count <= 3'd0;
      command_done  <= 1'b0;
    end else begin
      command_done <= open_finish | close_finish;
      case (command_state)
        COMMAND_IDLE: begin
          command_count <= 3'd1;
          if (command_take)
            command_state <= cmd_open ? COMMAND_OPEN_SLOT : COMMAND_CLOSE_WAIT;
        end
        COMMAND_OPEN_SLOT: begin
          if (phase)
            command_state <= COMMAND_OPEN_INJECT;
        end
        COMMAND_OPEN_INJECT: begin
          command_state <= COMMAND_OPEN_WAIT;
          command_count <= 3'd1;
        end
        COMMAND_OPEN_WAIT: begin
          if (open_init_done) begin
            command_state <= COMMAND_OPEN_FINISH;
            command_count <= 3'd1;
          end else if (command_count != 3'd4) begin
            command_count <= command_count + 3'd1;
          end
        end
        COMMAND_OPEN_FINISH: begin
          if (open_finish)
            command_state <= COMMAND_IDLE;
          else if (command_count != 3'd2)
            command_count <= command_count + 3'd1;
        end
        default: begin
          if (close_finish)
            command_state <= COMMAND_IDLE;
          else if (command_count != 3'd5)
            command_count <= command_count + 3'd1;
        end
      endcase
    end
  end

  // open flags and pending timeouts
  rtx_conn_flags u_flags (
    .clk              (clk),
    .rst              (rst),
    .open_clear       (command_take),
    .open_clear_conn  (cmd_conn),
    .open_set         (open_finish),
    .pending_clear    (open_init_done | close_finish),
    .command_conn     (command_conn),
    .pending_set      (pending_set),
    .pending_set_conn (pending_conn),
    .replay_taken     (replay_take),
    .query_conn       (open_query_conn),
    .query_flag       (open_query_flag),
    .event_conn       (c1_conn),
    .event_flag       (event_flag),
    .append_conn      (append_flag_conn),
    .append_flag      (append_flag),
    .replay_valid     (replay_valid),
    .replay_conn      (replay_conn)
  );

  // cycle 1 event register
  always @(posedge clk) begin
    if (rst)
      c1_valid <= 1'b0;
    else
      c1_valid <= ack_take | replay_take | open_inject;
    c1_replay <= replay_take;
    c1_open <= open_inject;
    c1_timeout <= ack_take ? ack_timeout : replay_take;
    c1_sack_valid <= {3{ack_take}} & ack_sack_valid;
    c1_conn <= ack_take ? ack_conn : (replay_take ? replay_conn : command_conn);
  end

  rtx_clock_gate u_c1_gate (
    .clk         (clk),
    .enable      (ack_take),
    .test_enable (test_enable),
    .gclk        (c1_clk)
  );

  always @(posedge c1_clk) begin
    c1_cum        <= ack_cum;
    c1_sack_start <= ack_sack_start;
    c1_sack_end   <= ack_sack_end;
  end

  // drop events on closed connections
  always @(posedge clk) begin
    if (rst) begin
      c2_valid <= 1'b0;
      c3_valid <= 1'b0;
    end else begin
      c2_valid <= c1_valid & (c1_open | event_flag);
      c3_valid <= c2_valid;
    end
    c2_replay  <= c1_replay;
    c2_open    <= c1_open;
    c2_timeout <= c1_timeout;
    c2_conn    <= c1_conn;
    c3_replay  <= c2_replay;
    c3_open    <= c2_open;
    c3_timeout <= c2_timeout;
    c3_conn    <= c2_conn;
  end

  // ACK normalizer
  rtx_ack_normalizer u_normalizer (
    .clk             (clk),
    .test_enable     (test_enable),
    .c1_valid        (c1_valid),
    .c1_cum          (c1_cum),
    .c1_sack_start   (c1_sack_start),
    .c1_sack_end     (c1_sack_end),
    .c1_sack_valid   (c1_sack_valid),
    .c2_valid        (c2_valid),
    .c3_cum          (c3_cum),
    .c3_start_offset (c3_start_offset),
    .c3_end_offset   (c3_end_offset),
    .c3_start_abs    (c3_start_abs),
    .c3_end_abs      (c3_end_abs),
    .c3_keep         (c3_keep),
    .c3_start_final  (c3_start_final),
    .c3_end_final    (c3_end_final),
    .c3_start_order (c3_start_order),
    .c3_end_order   (c3_end_order)
  );

  // SACK scoreboard
  rtx_scoreboard #(
    .HOLES (HOLES)
  ) u_scoreboard (
    .clk             (clk),
    .rst             (rst),
    .test_enable     (test_enable),
    .phase           (phase),
    .c1_valid        (c1_valid),
    .c1_conn         (c1_conn),
    .c2_valid        (c2_valid),
    .c2_conn         (c2_conn),
    .c3_valid        (c3_valid),
    .c3_replay       (c3_replay),
    .c3_open         (c3_open),
    .c3_timeout      (c3_timeout),
    .c3_conn         (c3_conn),
    .c3_cum          (c3_cum),
    .open_isn        (command_isn),
    .open_gen        (command_gen),
    .c3_start_offset (c3_start_offset),
    .c3_end_offset   (c3_end_offset),
    .c3_start_abs    (c3_start_abs),
    .c3_end_abs      (c3_end_abs),
    .c3_keep         (c3_keep),
    .c3_start_final  (c3_start_final),
    .c3_end_final    (c3_end_final),
    .c3_start_order (c3_start_order),
    .c3_end_order   (c3_end_order),
    .rel_req_valid   (rel_req_valid),
    .rel_req_conn    (rel_req_conn),
    .rel_req_una     (rel_req_una),
    .fetch_room      (fetch_room),
    .c4_valid_out    (c4_valid),
    .c4_una          (c4_una),
    .reserve         (reserve),
    .pending_set     (pending_set),
    .pending_conn    (pending_conn),
    .c5_valid        (c5_valid),
    .c5_request      (c5_request),
    .c5_head_update  (c5_head_update),
    .c5_conn         (c5_conn),
    .c5_hole         (c5_hole),
    .c5_una          (c5_una),
    .c5_gen          (c5_gen)
  );

  // hole-to-record lookup
  rtx_lookup u_lookup (
    .clk                  (clk),
    .rst                  (rst),
    .test_enable          (test_enable),
    .phase                (phase),
    .c1_valid             (c1_valid),
    .c1_conn              (c1_conn),
    .c2_valid             (c2_valid),
    .c4_valid             (c4_valid),
    .c4_una               (c4_una),
    .c5_valid             (c5_valid),
    .c5_request           (c5_request),
    .c5_head_update       (c5_head_update),
    .c5_conn              (c5_conn),
    .c5_hole              (c5_hole),
    .c5_una               (c5_una),
    .c5_gen               (c5_gen),
    .head_write           (event_head_write),
    .head_write_conn      (event_head_conn),
    .head_write_group     (event_head_group),
    .release_credit       (release_credit),
    .push_valid           (push_valid),
    .push_conn            (push_conn),
    .push_seq             (push_seq),
    .push_len             (push_len),
    .push_gen             (push_gen),
    .append_coarse_enable (append_coarse_enable),
    .append_coarse_write  (append_coarse_write),
    .append_coarse_conn   (append_coarse_conn),
    .append_coarse_wdata  (append_coarse_wdata),
    .coarse_rdata         (coarse_rdata),
    .append_bank_write    (append_bank_write),
    .append_bank_addr     (append_bank_addr),
    .append_bank_clear    (append_bank_clear),
    .append_bank_data     (append_bank_data)
  );

  // fetch queue
  rtx_fetch_queue u_fetch (
    .clk            (clk),
    .rst            (rst),
    .test_enable    (test_enable),
    .reserve        (reserve),
    .release_credit (release_credit),
    .room           (fetch_room),
    .push_valid     (push_valid),
    .push_conn      (push_conn),
    .push_seq       (push_seq),
    .push_len       (push_len),
    .push_gen       (push_gen),
    .fch_valid      (fch_valid),
    .fch_ready      (fch_ready),
    .fch_conn       (fch_conn),
    .fch_seq        (fch_seq),
    .fch_len        (fch_len),
    .fch_gen        (fch_gen)
  );

  // record and completion appends
  rtx_rec_append u_append (
    .clk                (clk),
    .rst                (rst),
    .test_enable        (test_enable),
    .phase              (phase),
    .rec_valid          (rec_valid),
    .rec_ready          (rec_ready),
    .rec_kind           (rec_kind),
    .rec_conn           (rec_conn),
    .rec_seq            (rec_seq[19:0]),
    .rec_info           (rec_info),
    .cpl_app_valid      (cpl_app_valid),
    .cpl_app_ready      (cpl_app_ready),
    .cpl_app_conn       (cpl_app_conn),
    .cpl_app_end        (cpl_app_end),
    .cpl_app_cookie     (cpl_app_cookie),
    .flag_conn          (append_flag_conn),
    .flag_open          (append_flag),
    .tail_read_conn     (tail_read_conn),
    .tail_read_data     (tail_read_data),
    .head_read_conn     (head_read_conn),
    .head_read_data     (head_read_data),
    .tail_write         (tail_write),
    .tail_write_conn    (tail_write_conn),
    .tail_write_data    (tail_write_data),
    .coarse_enable      (append_coarse_enable),
    .coarse_write       (append_coarse_write),
    .coarse_conn        (append_coarse_conn),
    .coarse_wdata       (append_coarse_wdata),
    .coarse_rdata       (coarse_rdata),
    .bank_write         (append_bank_write),
    .bank_addr          (append_bank_addr),
    .bank_clear         (append_bank_clear),
    .bank_data          (append_bank_data),
    .command_taken      (command_take),
    .command_taken_conn (cmd_conn),
    .open_busy          (open_busy),
    .open_init          (open_init),
    .command_conn       (command_conn),
    .open_init_done     (open_init_done),
    .completion_held    (completion_held)
  );

  // record tail and head group tables
  rtx_rec_tables u_tables (
    .clk             (clk),
    .test_enable     (test_enable),
    .tail_write      (tail_write),
    .tail_write_conn (tail_write_conn),
    .tail_write_data (tail_write_data),
    .head_write      (event_head_write | open_init_done),
    .head_write_conn (open_init_done ? command_conn : event_head_conn),
    .head_write_data (open_init_done ? 3'd0 : event_head_group),
    .tail_read_conn  (tail_read_conn),
    .tail_read_data  (tail_read_data),
    .head_read_conn  (head_read_conn),
    .head_read_data  (head_read_data)
  );

endmodule
