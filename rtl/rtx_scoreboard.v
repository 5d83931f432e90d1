// SACK scoreboard

module rtx_scoreboard #(
  parameter HOLES = 4
) (
  input  wire         clk,
  input  wire         rst,
  input  wire         test_enable,
  input  wire         phase,

  // cycle 1 read
  input  wire         c1_valid,
  input  wire [7:0]   c1_conn,

  // cycle 2 bypass check
  input  wire         c2_valid,
  input  wire [7:0]   c2_conn,

  // cycle 3 event
  input  wire         c3_valid,
  input  wire         c3_replay,
  input  wire         c3_open,
  input  wire         c3_timeout,
  input  wire [7:0]   c3_conn,
  input  wire [31:0]  c3_cum,
  input  wire [31:0]  open_isn,
  input  wire [9:0]   open_gen,

  // cycle 3 blocks
  input  wire [59:0]  c3_start_offset,
  input  wire [59:0]  c3_end_offset,
  input  wire [59:0]  c3_start_abs,
  input  wire [59:0]  c3_end_abs,
  input  wire [2:0]   c3_keep,
  input  wire [2:0]   c3_start_final,
  input  wire [2:0]   c3_end_final,
  input  wire [2:0]   c3_start_order,
  input  wire [2:0]   c3_end_order,

  // release request in cycle 4
  output reg          rel_req_valid,
  output wire [7:0]   rel_req_conn,
  output wire [19:0]  rel_req_una,

  // cycle 4 results
  input  wire         fetch_room,
  output wire         c4_valid_out,
  output wire [19:0]  c4_una,
  output wire         reserve,
  output wire         pending_set,
  output wire [7:0]   pending_conn,

  // cycle 5 request
  output reg          c5_valid,
  output reg          c5_request,
  output reg          c5_head_update,
  output reg  [7:0]   c5_conn,
  output reg  [18:0]  c5_hole,
  output reg  [31:0]  c5_una,
  output reg  [9:0]   c5_gen
);

  localparam WORD_BITS = 45 + 41 * HOLES;

  wire [127:0]           low_rdata;
  wire [127:0]           high_rdata;
  /* verilator lint_off UNUSEDSIGNAL */
  wire [255:0]           read_wide = {high_rdata, low_rdata};
  /* verilator lint_on UNUSEDSIGNAL */
  wire [WORD_BITS-1:0]   read_word = read_wide[WORD_BITS-1:0];
  wire [WORD_BITS-1:0]   merged_word;
  wire [255:0]           write_word = {{(256-WORD_BITS){1'b0}}, merged_word};
  wire                   c3_clk;
  wire                   c4_clk;
  wire                   c5_clk;
  reg  [WORD_BITS-1:0]   c3_word;
  reg                    c4_valid;
  reg                    c4_live;
  reg                    c4_timeout;
  reg  [7:0]             c4_conn;
  reg  [31:0]            c4_una_new;
  reg  [9:0]             c4_gen;
  reg  [HOLES-1:0]       c4_range_live;
  reg  [20*HOLES-1:0]    c4_range_start;
  reg  [20*HOLES-1:0]    c4_range_end;
  reg  [2:0]             c4_keep;
  reg  [2:0]             c4_start_final;
  reg  [2:0]             c4_end_final;
  reg  [59:0]            c4_start;
  reg  [59:0]            c4_end;
  reg  [2:0]             c4_start_order;
  reg  [2:0]             c4_end_order;
  reg  [3*HOLES-1:0]     c4_range_start_le_block_start;
  reg  [3*HOLES-1:0]     c4_block_start_le_range_end;
  reg  [3*HOLES-1:0]     c4_range_start_le_block_end;
  reg  [3*HOLES-1:0]     c4_block_end_le_range_end;
  reg  [3*HOLES-4:0]     c4_block_end_eq_range_end;
  reg  [HOLES-1:0]       c4_flag_hold;
  wire                   moved;
  wire [31:0]            una_new;
  wire [9:0]             gen_new;
  wire [HOLES-1:0]       range_live;
  wire [20*HOLES-1:0]    range_start;
  wire [20*HOLES-1:0]    range_end;
  wire [2:0]             block_keep;
  wire [2:0]             block_start_final;
  wire [2:0]             block_end_final;
  wire [3*HOLES-1:0]     range_start_le_block_start;
  wire [3*HOLES-1:0]     block_start_le_range_end;
  wire [3*HOLES-1:0]     range_start_le_block_end;
  wire [3*HOLES-1:0]     block_end_le_range_end;
  wire [3*HOLES-4:0]     block_end_eq_range_end;
  wire [HOLES-1:0]       flag_hold;
  wire [18:0]            hole;

  // reads in odd cycles, write-back in even cycles
  wire       macro_enable = phase ? c1_valid : c4_valid;
  wire       macro_write = ~phase & c4_valid;
  wire [7:0] macro_addr = phase ? c1_conn : c4_conn;

  rtx_sram_256x128 u_word_low (
    .clk   (clk),
    .ce    (macro_enable),
    .we    (macro_write),
    .addr  (macro_addr),
    .wdata (write_word[127:0]),
    .rdata (low_rdata)
  );

  rtx_sram_256x128 u_word_high (
    .clk   (clk),
    .ce    (macro_enable),
    .we    (macro_write),
    .addr  (macro_addr),
    .wdata (write_word[255:128]),
    .rdata (high_rdata)
  );

  // register the read word, or the word that U2 writes now for the same connection
  wire bypass = c4_valid & (c2_conn == c4_conn);

  rtx_clock_gate u_c3_gate (
    .clk         (clk),
    .enable      (c2_valid),
    .test_enable (test_enable),
    .gclk        (c3_clk)
  );

  always @(posedge c3_clk)
    c3_word <= bypass ? merged_word : read_word;

  // U1
  rtx_sb_rebase #(
    .HOLES (HOLES)
  ) u_rebase (
    .word                 (c3_word),
    .cum                  (c3_cum),
    .replay               (c3_replay),
    .open                 (c3_open),
    .timeout              (c3_timeout),
    .open_isn             (open_isn),
    .open_gen             (open_gen),
    .block_start_abs      (c3_start_abs),
    .block_end_abs        (c3_end_abs),
    .block_keep_in        (c3_keep),
    .block_start_final_in (c3_start_final),
    .block_end_final_in   (c3_end_final),
    .moved                (moved),
    .una_new              (una_new),
    .gen_new              (gen_new),
    .range_live           (range_live),
    .range_start          (range_start),
    .range_end            (range_end),
    .block_keep           (block_keep),
    .block_start_final    (block_start_final),
    .block_end_final      (block_end_final),
    .range_start_le_block_start             (range_start_le_block_start),
    .block_start_le_range_end             (block_start_le_range_end),
    .range_start_le_block_end             (range_start_le_block_end),
    .block_end_le_range_end             (block_end_le_range_end),
    .block_end_eq_range_end             (block_end_eq_range_end),
    .flag_hold            (flag_hold)
  );

  // register U1 results
  rtx_clock_gate u_c4_gate (
    .clk         (clk),
    .enable      (c3_valid),
    .test_enable (test_enable),
    .gclk        (c4_clk)
  );

  always @(posedge c4_clk) begin
    c4_live         <= ~c3_open;
    c4_timeout      <= c3_timeout;
    c4_conn         <= c3_conn;
    c4_una_new      <= una_new;
    c4_gen          <= gen_new;
    c4_range_live   <= range_live;
    c4_range_start  <= range_start;
    c4_range_end    <= range_end;
    c4_keep         <= block_keep;
    c4_start_final  <= block_start_final;
    c4_end_final    <= block_end_final;
    c4_start        <= c3_start_offset;
    c4_end          <= c3_end_offset;
    c4_start_order <= c3_start_order;
    c4_end_order   <= c3_end_order;
    c4_range_start_le_block_start     <= range_start_le_block_start;
    c4_block_start_le_range_end     <= block_start_le_range_end;
    c4_range_start_le_block_end     <= range_start_le_block_end;
    c4_block_end_le_range_end     <= block_end_le_range_end;
    c4_block_end_eq_range_end     <= block_end_eq_range_end;
    c4_flag_hold    <= flag_hold;
  end

  // request a release when an ACK moves una
  always @(posedge clk) begin
    if (rst) begin
      c4_valid      <= 1'b0;
      rel_req_valid <= 1'b0;
    end else begin
      c4_valid      <= c3_valid;
      rel_req_valid <= c3_valid & moved;
    end
  end

  assign rel_req_conn = c4_conn;
  assign rel_req_una = c4_una_new[19:0];

  // U2
  rtx_sb_merge #(
    .HOLES (HOLES)
  ) u_merge (
    .live               (c4_valid & c4_live),
    .timeout            (c4_timeout),
    .fetch_room         (fetch_room),
    .una_new            (c4_una_new),
    .gen_new            (c4_gen),
    .range_live         (c4_range_live),
    .range_start        (c4_range_start),
    .range_end          (c4_range_end),
    .block_keep         (c4_keep),
    .block_start_final  (c4_start_final),
    .block_end_final    (c4_end_final),
    .block_start        (c4_start),
    .block_end          (c4_end),
    .block_start_order  (c4_start_order),
    .block_end_order    (c4_end_order),
    .range_start_le_block_start           (c4_range_start_le_block_start),
    .block_start_le_range_end           (c4_block_start_le_range_end),
    .range_start_le_block_end           (c4_range_start_le_block_end),
    .block_end_le_range_end           (c4_block_end_le_range_end),
    .block_end_eq_range_end           (c4_block_end_eq_range_end),
    .flag_hold          (c4_flag_hold),
    .word               (merged_word),
    .granted            (reserve),
    .hole               (hole),
    .pending_set        (pending_set)
  );

  assign c4_valid_out = c4_valid;
  assign c4_una = c4_una_new[19:0];
  assign pending_conn = c4_conn;

  // register the request for the lookup
  rtx_clock_gate u_c5_gate (
    .clk         (clk),
    .enable      (c4_valid),
    .test_enable (test_enable),
    .gclk        (c5_clk)
  );

  always @(posedge clk) begin
    if (rst) begin
      c5_valid       <= 1'b0;
      c5_request     <= 1'b0;
      c5_head_update <= 1'b0;
    end else begin
      c5_valid       <= c4_valid;
      c5_request     <= reserve;
      c5_head_update <= c4_valid & c4_live;
    end
  end

  always @(posedge c5_clk) begin
    c5_conn <= c4_conn;
    c5_hole <= hole;
    c5_una  <= c4_una_new;
    c5_gen  <= c4_gen;
  end

endmodule
