// Record and completion appends

module rtx_rec_append (
  input  wire         clk,
  input  wire         rst,
  input  wire         test_enable,
  input  wire         phase,

  // append port
  input  wire         rec_valid,
  output reg          rec_ready,
  input  wire         rec_kind,
  input  wire [7:0]   rec_conn,
  input  wire [19:0]  rec_seq,
  input  wire [54:0]  rec_info,

  // completions to the holdback
  output reg          cpl_app_valid,
  input  wire         cpl_app_ready,
  output reg  [7:0]   cpl_app_conn,
  output reg  [19:0]  cpl_app_end,
  output reg  [54:0]  cpl_app_cookie,

  // open flag of the held append
  output wire [7:0]   flag_conn,
  input  wire         flag_open,

  // tail and head group tables
  output wire [7:0]   tail_read_conn,
  input  wire [4:0]   tail_read_data,
  output wire [7:0]   head_read_conn,
  input  wire [2:0]   head_read_data,
  output wire         tail_write,
  output wire [7:0]   tail_write_conn,
  output wire [4:0]   tail_write_data,

  // coarse index access in even cycles
  output wire         coarse_enable,
  output wire         coarse_write,
  output wire [7:0]   coarse_conn,
  output wire [170:0] coarse_wdata,
  input  wire [167:0] coarse_rdata,

  // bank writes in even cycles, applied in the next odd cycle
  output wire [3:0]   bank_write,
  output wire [10:0]  bank_addr,
  output wire         bank_clear,
  output wire [33:0]  bank_data,

  // connection commands
  input  wire         command_taken,
  input  wire [7:0]   command_taken_conn,
  input  wire         open_busy,
  input  wire         open_init,
  input  wire [7:0]   command_conn,
  output wire         open_init_done,
  output wire         completion_held
);

  localparam OPENER_IDLE   = 2'd0;
  localparam OPENER_READ   = 2'd1;
  localparam OPENER_DECIDE = 2'd2;

  wire         held_clk;
  wire         opener_clk;
  wire         index_clk;
  wire         completion_clk;
  reg          held_valid;
  reg          held_kind;
  reg  [7:0]   held_conn;
  reg  [19:0]  held_seq;
  reg  [54:0]  held_info;
  reg          held_checked;
  reg          held_live;
  reg  [1:0]   opener_state;
  reg  [1:0]   opener_state_next;
  reg  [7:0]   opener_conn;
  reg  [19:0]  opener_seq;
  reg  [13:0]  opener_len;
  reg  [2:0]   opener_group;
  reg          opener_abandon;
  reg  [167:0] opener_index;
  reg  [2:0]   opener_head;
  reg  [170:0] index_update;
  integer      group;

  wire even = ~phase;
  wire take = rec_valid & rec_ready;

  // records go in even cycles, after any open initialization
  wire opener_idle = (opener_state == OPENER_IDLE);
  wire init_now = open_init & even & opener_idle;
  wire record_process = held_valid & ~held_kind & even & opener_idle & ~open_init;
  wire record_live = record_process & flag_open;
  wire record_opens = (tail_read_data[1:0] == 2'b00);
  wire record_plain = record_live & ~record_opens;
  wire opener_load = record_live & record_opens;

  // hold an opener while its group holds the record at una
  wire opener_decide = (opener_state == OPENER_DECIDE);
  wire [7:0] group_valid = opener_index[167:160];
  wire opener_stall = (opener_head == opener_group) & group_valid[opener_group];
  wire opener_commit = opener_decide & ~opener_abandon & ~opener_stall;
  wire opener_retry = opener_decide & ~opener_abandon & opener_stall;

  // completions check the open flag in their first cycle and keep the answer
  wire completion_live = held_checked ? held_live : flag_open;
  wire completion_free = ~cpl_app_valid | cpl_app_ready;
  wire completion_move = held_valid & held_kind & completion_live & completion_free;
  wire completion_drop = held_valid & held_kind & ~completion_live;
  wire held_leave = record_process | completion_move | completion_drop;
  wire held_valid_next = take | (held_valid & ~held_leave);
  wire held_kind_next = take ? rec_kind : held_kind;
  wire completion_valid_next = completion_move | (cpl_app_valid & ~cpl_app_ready);

  // input register
  rtx_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (test_enable),
    .gclk        (held_clk)
  );

  always @(posedge held_clk) begin
    held_kind <= rec_kind;
    held_conn <= rec_conn;
    held_seq  <= rec_seq;
    held_info <= rec_info;
  end

  always @(posedge clk) begin
    if (rst) begin
      held_valid   <= 1'b0;
      held_checked <= 1'b0;
    end else begin
      held_valid   <= held_valid_next;
      held_checked <= ~take & held_valid;
    end
    if (held_valid & ~held_checked)
      held_live <= flag_open;
  end

  // predict whether the held append can move on in the next cycle, and
  // hold the port while an opener is in flight or waits for its group
  wire opener_next_idle = (opener_state_next == OPENER_IDLE);

  always @(posedge clk) begin
    if (rst)
      rec_ready <= 1'b0;
    else if (held_kind_next)
      rec_ready <= opener_next_idle & (~held_valid_next | ~completion_valid_next);
    else
      rec_ready <= opener_next_idle & (~held_valid_next | (phase & ~open_busy));
  end

  // completion register
  rtx_clock_gate u_completion_gate (
    .clk         (clk),
    .enable      (completion_move),
    .test_enable (test_enable),
    .gclk        (completion_clk)
  );

  always @(posedge completion_clk) begin
    cpl_app_conn   <= held_conn;
    cpl_app_end    <= held_seq;
    cpl_app_cookie <= held_info;
  end

  always @(posedge clk) begin
    if (rst)
      cpl_app_valid <= 1'b0;
    else
      cpl_app_valid <= completion_valid_next;
  end

  assign completion_held = (held_valid & held_kind & (held_conn == command_conn)) | (cpl_app_valid & (cpl_app_conn == command_conn));

  // opener state
  always @* begin
    opener_state_next = opener_state;
    case (opener_state)
      OPENER_IDLE:
        if (opener_load)
          opener_state_next = OPENER_READ;
      OPENER_READ:
        opener_state_next = OPENER_DECIDE;
      default:
        opener_state_next = opener_retry ? OPENER_READ : OPENER_IDLE;
    endcase
  end

  always @(posedge clk) begin
    if (rst) begin
      opener_state   <= OPENER_IDLE;
      opener_abandon <= 1'b0;
    end else begin
      opener_state <= opener_state_next;
      if (opener_load)
        opener_abandon <= command_taken & (command_taken_conn == held_conn);
      else if (command_taken & (command_taken_conn == opener_conn))
        opener_abandon <= 1'b1;
    end
  end

  rtx_clock_gate u_opener_gate (
    .clk         (clk),
    .enable      (opener_load),
    .test_enable (test_enable),
    .gclk        (opener_clk)
  );

  always @(posedge opener_clk) begin
    opener_conn  <= held_conn;
    opener_seq   <= held_seq;
    opener_len   <= held_info[13:0];
    opener_group <= tail_read_data[4:2];
  end

  // register the coarse word and head group read for the opener
  rtx_clock_gate u_index_gate (
    .clk         (clk),
    .enable      (opener_state == OPENER_READ),
    .test_enable (test_enable),
    .gclk        (index_clk)
  );

  always @(posedge index_clk) begin
    opener_index <= coarse_rdata;
    opener_head  <= head_read_data;
  end

  // open the group in the coarse word
  always @* begin
    index_update = {3'd0, opener_index};
    for (group = 0; group < 8; group = group + 1) begin
      if (opener_group == group[2:0]) begin
        index_update[20*group +: 20] = opener_seq;
        index_update[160 + group] = 1'b1;
      end
    end
    index_update[170:168] = opener_group;
  end

  // Read the coarse index for every record processed, before it is known to
  // open a group, which keeps the tail table read off the macro enable.

  assign coarse_enable = record_process | (opener_decide & ~opener_abandon) | init_now;
  assign coarse_write = opener_commit | init_now;
  assign coarse_conn = init_now ? command_conn : (opener_decide ? opener_conn : held_conn);
  assign coarse_wdata = {171{~init_now}} & index_update;

  // bank writes, an opener clearing the other three slots of its group
  assign bank_write = opener_commit ? 4'b1111 : ({3'd0, record_plain} << tail_read_data[1:0]);
  assign bank_addr = opener_commit ? {opener_conn, opener_group} : {held_conn, tail_read_data[4:2]};
  assign bank_clear = opener_commit;
  assign bank_data = opener_commit ? {opener_len, opener_seq} : {held_info[13:0], held_seq};

  // tail updates
  assign tail_read_conn = held_conn;
  assign head_read_conn = opener_conn;
  assign flag_conn = held_conn;
  assign tail_write = record_plain | opener_commit | init_now;
  assign tail_write_conn = init_now ? command_conn : (opener_commit ? opener_conn : held_conn);
  assign tail_write_data = init_now ? 5'd0 : (opener_commit ? {opener_group, 2'b01} : tail_read_data + 5'd1);
  assign open_init_done = init_now;

endmodule
