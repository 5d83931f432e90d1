// Scoreboard update, rebase and compare

module rtx_sb_rebase #(
  parameter HOLES = 4,
  parameter WORD_BITS = 45 + 41 * HOLES
) (
  // stored word and event
  input  wire [WORD_BITS-1:0] word,
  input  wire [31:0]          cum,
  input  wire                 replay,
  input  wire                 open,
  input  wire                 timeout,
  input  wire [31:0]          open_isn,
  input  wire [9:0]           open_gen,

  // blocks from the normalizer
  input  wire [59:0]          block_start_abs,
  input  wire [59:0]          block_end_abs,
  input  wire [2:0]           block_keep_in,
  input  wire [2:0]           block_start_final_in,
  input  wire [2:0]           block_end_final_in,

  // results
  output wire                 moved,
  output wire [31:0]          una_new,
  output wire [9:0]           gen_new,
  output wire [HOLES-1:0]     range_live,
  output wire [20*HOLES-1:0]  range_start,
  output wire [20*HOLES-1:0]  range_end,
  output wire [2:0]           block_keep,
  output wire [2:0]           block_start_final,
  output wire [2:0]           block_end_final,
  output wire [3*HOLES-1:0]   range_start_le_block_start,
  output wire [3*HOLES-1:0]   block_start_le_range_end,
  output wire [3*HOLES-1:0]   range_start_le_block_end,
  output wire [3*HOLES-1:0]   block_end_le_range_end,
  output wire [3*HOLES-4:0]   block_end_eq_range_end,
  output wire [HOLES-1:0]     flag_hold
);

  localparam COUNT_LSB = 32 + 40 * HOLES;
  localparam FLAG_LSB = COUNT_LSB + 3;
  localparam GEN_LSB = FLAG_LSB + HOLES;

  wire [31:0]      una = word[31:0];
  wire [2:0]       count = word[COUNT_LSB +: 3];
  wire [HOLES-1:0] flags = word[FLAG_LSB +: HOLES];
  wire [9:0]       gen = word[GEN_LSB +: 10];
  wire [31:0]      una_diff = cum - una;
  wire             accepted = ~replay & ~open & (una_diff[31:19] == 13'd0);
  genvar           j;
  genvar           i;

  // new cumulative ACK
  assign moved = accepted & (una_diff != 32'd0);
  assign una_new = open ? open_isn : (accepted ? cum : una);
  assign gen_new = open ? open_gen : gen;

  // blocks count only when the ACK is in the window
  assign block_keep = block_keep_in & {3{accepted}};
  assign block_start_final = block_start_final_in & {3{accepted}};
  assign block_end_final = block_end_final_in & {3{accepted}};

  generate
    for (j = 0; j < HOLES; j = j + 1) begin : g_range
      wire [19:0] old_start = word[32 + 40*j +: 20];
      wire [19:0] old_end = word[52 + 40*j +: 20];
      wire [19:0] moved_start;
      wire [19:0] moved_end;

      // move the stored range to the new base
      rtx_sb_csa_diff u_start (
        .addend_a   (old_start),
        .addend_b   (una[19:0]),
        .subtrahend (cum[19:0]),
        .difference (moved_start)
      );

      rtx_sb_csa_diff u_end (
        .addend_a   (old_end),
        .addend_b   (una[19:0]),
        .subtrahend (cum[19:0]),
        .difference (moved_end)
      );

      assign range_start[20*j +: 20] = accepted ? moved_start : old_start;
      assign range_end[20*j +: 20] = accepted ? moved_end : old_end;
      assign range_live[j] = ~open & (count > j) & ~(accepted & (moved_start[19] | (moved_start == 20'd0)));

      // compare the moved range with every block in absolute sequence space
      for (i = 0; i < 3; i = i + 1) begin : g_block
        wire [19:0] start_abs = block_start_abs[20*i +: 20];
        wire [19:0] end_abs = block_end_abs[20*i +: 20];
        wire [19:0] start_start;
        wire [19:0] start_end;
        /* verilator lint_off UNUSEDSIGNAL */
        wire [19:0] end_start;
        wire [19:0] end_end;
        /* verilator lint_on UNUSEDSIGNAL */

        rtx_sb_csa_diff u_start_start (
          .addend_a   (old_start),
          .addend_b   (una[19:0]),
          .subtrahend (start_abs),
          .difference (start_start)
        );

        rtx_sb_csa_diff u_end_start (
          .addend_a   (old_end),
          .addend_b   (una[19:0]),
          .subtrahend (start_abs),
          .difference (end_start)
        );

        rtx_sb_csa_diff u_start_end (
          .addend_a   (old_start),
          .addend_b   (una[19:0]),
          .subtrahend (end_abs),
          .difference (start_end)
        );

        rtx_sb_csa_diff u_end_end (
          .addend_a   (old_end),
          .addend_b   (una[19:0]),
          .subtrahend (end_abs),
          .difference (end_end)
        );

        assign range_start_le_block_start[3*j + i] = start_start[19] | (start_start == 20'd0);
        assign block_start_le_range_end[3*j + i] = ~end_start[19];
        assign range_start_le_block_end[3*j + i] = start_end[19] | (start_end == 20'd0);
        assign block_end_le_range_end[3*j + i] = ~end_end[19];

        if (j < HOLES - 1) begin : g_equal
          assign block_end_eq_range_end[3*j + i] = (end_end == 20'd0);
        end
      end

      // keep a flag only where its hole can still start at the same byte
      if (j == 0) begin : g_first
        assign flag_hold[j] = ~timeout & ~open & flags[j] & (count != 3'd0) & ~moved;
      end else begin : g_later
        assign flag_hold[j] = ~timeout & ~open & flags[j] & (count > j);
      end
    end
  endgenerate

endmodule
