// Scoreboard update, merge, compact and hole select

module rtx_sb_merge #(
  parameter HOLES = 4,
  parameter WORD_BITS = 45 + 41 * HOLES
) (
  // event
  input  wire                 live,
  input  wire                 timeout,
  input  wire                 fetch_room,
  input  wire [31:0]          una_new,
  input  wire [9:0]           gen_new,

  // moved ranges and blocks
  input  wire [HOLES-1:0]     range_live,
  input  wire [20*HOLES-1:0]  range_start,
  input  wire [20*HOLES-1:0]  range_end,
  input  wire [2:0]           block_keep,
  input  wire [2:0]           block_start_final,
  input  wire [2:0]           block_end_final,
  input  wire [59:0]          block_start,
  input  wire [59:0]          block_end,
  input  wire [2:0]           block_start_order,
  input  wire [2:0]           block_end_order,

  // range against block comparisons
  input  wire [3*HOLES-1:0]   range_start_le_block_start,
  input  wire [3*HOLES-1:0]   block_start_le_range_end,
  input  wire [3*HOLES-1:0]   range_start_le_block_end,
  input  wire [3*HOLES-1:0]   block_end_le_range_end,
  input  wire [3*HOLES-4:0]   block_end_eq_range_end,
  input  wire [HOLES-1:0]     flag_hold,

  // results
  output wire [WORD_BITS-1:0] word,
  output wire                 granted,
  output reg  [18:0]          hole,
  output wire                 pending_set
);

  reg [8:0]          block_start_before;
  reg [8:0]          block_end_before;
  reg [2:0]          block_start_kept;
  reg [2:0]          block_end_kept;
  reg [HOLES-1:0]    range_start_kept;
  reg [HOLES-1:0]    range_end_kept;
  reg [2:0]          block_start_rank [0:2];
  reg [2:0]          block_end_rank [0:2];
  reg [2:0]          range_start_rank [0:HOLES-1];
  reg [2:0]          range_end_rank [0:HOLES-1];
  reg [3*HOLES-1:0]  block_end_pick;
  reg [HOLES-1:0]    range_end_pick [0:HOLES-1];
  reg [20*HOLES-1:0] new_start;
  reg [20*HOLES-1:0] new_end;
  reg [HOLES-1:0]    present;
  reg [HOLES-1:0]    kept;
  reg [HOLES-1:0]    first_open;
  reg                open_seen;
  reg [2:0]          count;
  reg                covered;
  reg                start_pick;
  reg                end_pick;
  reg                same_end;
  integer            i;
  integer            other;
  integer            j;
  integer            k;

  // boundaries that survive the union
  always @* begin
    for (i = 0; i < 3; i = i + 1) begin
      block_start_kept[i] = block_start_final[i];
      block_end_kept[i] = block_end_final[i];
      for (j = 0; j < HOLES; j = j + 1) begin
        covered = range_live[j] & range_start_le_block_start[3*j + i] & block_start_le_range_end[3*j + i];
        block_start_kept[i] = block_start_kept[i] & ~covered;
        covered = range_live[j] & range_start_le_block_end[3*j + i] & block_end_le_range_end[3*j + i];
        block_end_kept[i] = block_end_kept[i] & ~covered;
      end
    end
    for (j = 0; j < HOLES; j = j + 1) begin
      range_start_kept[j] = range_live[j];
      range_end_kept[j] = range_live[j];
      for (i = 0; i < 3; i = i + 1) begin
        covered = block_keep[i] & ~range_start_le_block_start[3*j + i] & range_start_le_block_end[3*j + i];
        range_start_kept[j] = range_start_kept[j] & ~covered;
        covered = block_keep[i] & block_start_le_range_end[3*j + i] & ~block_end_le_range_end[3*j + i];
        range_end_kept[j] = range_end_kept[j] & ~covered;
      end
    end
  end

  // expand the pair order, row i telling which other block lies below block i
  always @* begin
    block_start_before = {1'b0, block_start_order[2], block_start_order[1], ~block_start_order[2], 1'b0, block_start_order[0], ~block_start_order[1], ~block_start_order[0], 1'b0};
    block_end_before = {1'b0, block_end_order[2], block_end_order[1], ~block_end_order[2], 1'b0, block_end_order[0], ~block_end_order[1], ~block_end_order[0], 1'b0};
  end

  // rank each surviving boundary by the survivors below it
  always @* begin
    for (i = 0; i < 3; i = i + 1) begin
      block_start_rank[i] = 3'd0;
      block_end_rank[i] = 3'd0;
      for (other = 0; other < 3; other = other + 1) begin
        block_start_rank[i] = block_start_rank[i] + {2'd0, block_start_kept[other] & block_start_before[3*i + other]};
        block_end_rank[i] = block_end_rank[i] + {2'd0, block_end_kept[other] & block_end_before[3*i + other]};
      end
      for (j = 0; j < HOLES; j = j + 1) begin
        block_start_rank[i] = block_start_rank[i] + {2'd0, range_start_kept[j] & range_start_le_block_start[3*j + i]};
        block_end_rank[i] = block_end_rank[i] + {2'd0, range_end_kept[j] & ~block_end_le_range_end[3*j + i]};
      end
    end
    for (j = 0; j < HOLES; j = j + 1) begin
      range_start_rank[j] = 3'd0;
      range_end_rank[j] = 3'd0;
      for (other = 0; other < j; other = other + 1) begin
        range_start_rank[j] = range_start_rank[j] + {2'd0, range_start_kept[other]};
        range_end_rank[j] = range_end_rank[j] + {2'd0, range_end_kept[other]};
      end
      for (i = 0; i < 3; i = i + 1) begin
        range_start_rank[j] = range_start_rank[j] + {2'd0, block_start_kept[i] & ~range_start_le_block_start[3*j + i]};
        range_end_rank[j] = range_end_rank[j] + {2'd0, block_end_kept[i] & block_end_le_range_end[3*j + i]};
      end
    end
  end

  // place the lowest HOLES ranges and drop the rest
  always @* begin
    for (k = 0; k < HOLES; k = k + 1) begin
      new_start[20*k +: 20] = 20'd0;
      new_end[20*k +: 20] = 20'd0;
      present[k] = 1'b0;
      range_end_pick[k] = {HOLES{1'b0}};
      for (i = 0; i < 3; i = i + 1) begin
        start_pick = block_start_kept[i] & (block_start_rank[i] == k[2:0]);
        end_pick = block_end_kept[i] & (block_end_rank[i] == k[2:0]);
        block_end_pick[3*k + i] = end_pick;
        present[k] = present[k] | start_pick;
        new_start[20*k +: 20] = new_start[20*k +: 20] | ({20{start_pick}} & block_start[20*i +: 20]);
        new_end[20*k +: 20] = new_end[20*k +: 20] | ({20{end_pick}} & block_end[20*i +: 20]);
      end
      for (j = 0; j < HOLES; j = j + 1) begin
        start_pick = range_start_kept[j] & (range_start_rank[j] == k[2:0]);
        end_pick = range_end_kept[j] & (range_end_rank[j] == k[2:0]);
        range_end_pick[k][j] = end_pick;
        present[k] = present[k] | start_pick;
        new_start[20*k +: 20] = new_start[20*k +: 20] | ({20{start_pick}} & range_start[20*j +: 20]);
        new_end[20*k +: 20] = new_end[20*k +: 20] | ({20{end_pick}} & range_end[20*j +: 20]);
      end
    end
  end

  // keep a flag whose hole starts where it started before
  always @* begin
    kept[0] = flag_hold[0] & present[0];
    for (k = 1; k < HOLES; k = k + 1) begin
      same_end = range_end_pick[k-1][k-1];
      for (i = 0; i < 3; i = i + 1)
        same_end = same_end | (block_end_pick[3*(k-1) + i] & block_end_eq_range_end[3*(k-1) + i]);
      kept[k] = flag_hold[k] & present[k] & same_end;
    end
  end

  // pick the lowest hole without a request
  always @* begin
    open_seen = 1'b0;
    count = 3'd0;
    for (k = 0; k < HOLES; k = k + 1) begin
      first_open[k] = present[k] & ~kept[k] & ~open_seen;
      open_seen = open_seen | (present[k] & ~kept[k]);
      count = count + {2'd0, present[k]};
    end
    hole = 19'd0;
    for (k = 1; k < HOLES; k = k + 1)
      hole = hole | ({19{first_open[k] & ~timeout}} & new_end[20*(k-1) +: 19]);
  end

  // request the byte at una on a timeout, whatever the holes
  wire             request = live & (timeout | open_seen);
  wire [HOLES-1:0] set_flag = timeout ? {{(HOLES-1){1'b0}}, present[0]} : first_open;
  wire [HOLES-1:0] new_flags = kept | ({HOLES{granted}} & set_flag);

  assign granted = request & fetch_room;
  assign pending_set = live & timeout & ~fetch_room;

  // pack the new word
  genvar slot;
  generate
    for (slot = 0; slot < HOLES; slot = slot + 1) begin : g_pack
      assign word[32 + 40*slot +: 20] = new_start[20*slot +: 20];
      assign word[52 + 40*slot +: 20] = new_end[20*slot +: 20];
    end
  endgenerate

  assign word[31:0] = una_new;
  assign word[32 + 40*HOLES +: 3] = count;
  assign word[35 + 40*HOLES +: HOLES] = new_flags;
  assign word[35 + 41*HOLES +: 10] = gen_new;

endmodule
