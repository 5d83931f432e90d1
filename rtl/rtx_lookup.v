// Hole-to-record lookup

module rtx_lookup (
  input  wire         clk,
  input  wire         rst,
  input  wire         test_enable,
  input  wire         phase,

  // coarse index read for events in odd cycles
  input  wire         c1_valid,
  input  wire [7:0]   c1_conn,
  input  wire         c2_valid,
  input  wire         c4_valid,
  input  wire [19:0]  c4_una,

  // request from the scoreboard
  input  wire         c5_valid,
  input  wire         c5_request,
  input  wire         c5_head_update,
  input  wire [7:0]   c5_conn,
  input  wire [18:0]  c5_hole,
  input  wire [31:0]  c5_una,
  input  wire [9:0]   c5_gen,

  // head group update
  output wire         head_write,
  output wire [7:0]   head_write_conn,
  output wire [2:0]   head_write_group,

  // fetch results
  output wire         release_credit,
  output wire         push_valid,
  output wire [7:0]   push_conn,
  output wire [31:0]  push_seq,
  output wire [13:0]  push_len,
  output wire [9:0]   push_gen,

  // append access to the coarse index in even cycles
  input  wire         append_coarse_enable,
  input  wire         append_coarse_write,
  input  wire [7:0]   append_coarse_conn,
  input  wire [170:0] append_coarse_wdata,
  output wire [167:0] coarse_rdata,

  // append writes to the record banks in even cycles
  input  wire [3:0]   append_bank_write,
  input  wire [10:0]  append_bank_addr,
  input  wire         append_bank_clear,
  input  wire [33:0]  append_bank_data
);

  wire [127:0] coarse_low_rdata;
  /* verilator lint_off UNUSEDSIGNAL */
  wire [127:0] coarse_high_rdata;
  wire [255:0] coarse_wide_wdata = {85'd0, append_coarse_wdata};
  wire [155:0] bank_rdata;
  /* verilator lint_on UNUSEDSIGNAL */
  wire         coarse_clk;
  wire         c5_clk;
  wire         c6_clk;
  wire         c8_clk;
  wire         bank_clk;
  reg  [170:0] coarse_word;
  reg  [159:0] c5_distance;
  reg  [7:0]   c5_at_una;
  reg  [7:0]   c5_group_valid;
  reg  [2:0]   c5_newest;
  reg          c6_valid;
  reg  [7:0]   c6_conn;
  reg  [9:0]   c6_gen;
  reg  [31:0]  c6_una;
  reg  [19:0]  c6_target;
  reg          c7_valid;
  reg          c8_valid;
  reg  [7:0]   c8_conn;
  reg  [9:0]   c8_gen;
  reg          c8_found;
  reg  [31:0]  c8_seq;
  reg  [13:0]  c8_length;
  reg  [3:0]   bank_enable;
  reg  [3:0]   bank_write;
  reg  [10:0]  bank_addr;
  reg          bank_clear;
  reg  [33:0]  bank_data;
  wire [7:0]   hole_qualify;
  wire [7:0]   una_qualify;
  wire         hole_found;
  wire [2:0]   hole_group;
  wire         una_found;
  wire [2:0]   una_group;
  wire         record_found;
  wire [31:0]  record_seq;
  wire [13:0]  record_length;
  genvar       group;
  genvar       bank;

  // share the coarse index, event reads in odd cycles and appends in even cycles
  wire       coarse_enable = phase ? c1_valid : append_coarse_enable;
  wire       coarse_write = ~phase & append_coarse_write;
  wire [7:0] coarse_addr = phase ? c1_conn : append_coarse_conn;

  rtx_sram_256x128 u_coarse_low (
    .clk   (clk),
    .ce    (coarse_enable),
    .we    (coarse_write),
    .addr  (coarse_addr),
    .wdata (coarse_wide_wdata[127:0]),
    .rdata (coarse_low_rdata)
  );

  rtx_sram_256x128 u_coarse_high (
    .clk   (clk),
    .ce    (coarse_enable),
    .we    (coarse_write),
    .addr  (coarse_addr),
    .wdata (coarse_wide_wdata[255:128]),
    .rdata (coarse_high_rdata)
  );

  wire [170:0] coarse_read = {coarse_high_rdata[42:0], coarse_low_rdata};

  assign coarse_rdata = coarse_read[167:0];

  // register the event's coarse word, held through cycle 4
  rtx_clock_gate u_coarse_gate (
    .clk         (clk),
    .enable      (c2_valid),
    .test_enable (test_enable),
    .gclk        (coarse_clk)
  );

  always @(posedge coarse_clk)
    coarse_word <= coarse_read;

  // group starts relative to the new una
  rtx_clock_gate u_c5_gate (
    .clk         (clk),
    .enable      (c4_valid),
    .test_enable (test_enable),
    .gclk        (c5_clk)
  );

  generate
    for (group = 0; group < 8; group = group + 1) begin : g_group
      wire [19:0] distance = coarse_word[20*group +: 20] - c4_una;
      wire [19:0] held = c5_distance[20*group +: 20];

      always @(posedge c5_clk) begin
        c5_distance[20*group +: 20] <= distance;
        c5_at_una[group] <= distance[19] | (distance == 20'd0);
      end

      // eight group comparators
      // Each compares its halves side by side, to keep the carry chain short.
      wire high_below = (held[18:10] < c5_hole[18:10]);
      wire high_equal = (held[18:10] == c5_hole[18:10]);
      wire low_within = (held[9:0] <= c5_hole[9:0]);

      assign hole_qualify[group] = c5_group_valid[group] & (held[19] | high_below | (high_equal & low_within));
      assign una_qualify[group] = c5_group_valid[group] & c5_at_una[group];
    end
  endgenerate

  always @(posedge c5_clk) begin
    c5_group_valid <= coarse_word[167:160];
    c5_newest      <= coarse_word[170:168];
  end

  rtx_lookup_select u_hole_select (
    .qualify (hole_qualify),
    .oldest  (c5_newest + 3'd1),
    .found   (hole_found),
    .group   (hole_group)
  );

  rtx_lookup_select u_una_select (
    .qualify (una_qualify),
    .oldest  (c5_newest + 3'd1),
    .found   (una_found),
    .group   (una_group)
  );

  assign head_write = c5_valid & c5_head_update & una_found;
  assign head_write_conn = c5_conn;
  assign head_write_group = una_group;

  wire look = c5_request & hole_found;

  // register the bank inputs, event reads in odd cycles and append writes in even cycles
  rtx_clock_gate u_bank_gate (
    .clk         (clk),
    .enable      (look | (|append_bank_write)),
    .test_enable (test_enable),
    .gclk        (bank_clk)
  );

  always @(posedge clk) begin
    if (rst) begin
      bank_enable <= 4'd0;
      bank_write  <= 4'd0;
    end else if (phase) begin
      bank_enable <= {4{look}};
      bank_write  <= 4'd0;
    end else begin
      bank_enable <= append_bank_write;
      bank_write  <= append_bank_write;
    end
  end

  always @(posedge bank_clk) begin
    if (phase) begin
      bank_addr <= {c5_conn, hole_group};
    end else begin
      bank_addr  <= append_bank_addr;
      bank_clear <= append_bank_clear;
      bank_data  <= append_bank_data;
    end
  end

  // an opener writes slot 0 and clears the other three slots of its group
  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank
      wire record_valid = (bank == 0) | ~bank_clear;

      rtx_sram_2048x39 u_bank (
        .clk   (clk),
        .ce    (bank_enable[bank]),
        .we    (bank_write[bank]),
        .addr  (bank_addr),
        .wdata ({4'd0, record_valid, bank_data}),
        .rdata (bank_rdata[39*bank +: 39])
      );
    end
  endgenerate

  // hold the event across the bank read
  rtx_clock_gate u_c6_gate (
    .clk         (clk),
    .enable      (look),
    .test_enable (test_enable),
    .gclk        (c6_clk)
  );

  always @(posedge c6_clk) begin
    c6_conn   <= c5_conn;
    c6_gen    <= c5_gen;
    c6_una    <= c5_una;
    c6_target <= c5_una[19:0] + {1'b0, c5_hole};
  end

  // four record comparators
  // They compare the bank outputs in cycle 7, so that the fetch queue's count
  // takes a registered result in cycle 8.
  rtx_lookup_record u_record (
    .records ({bank_rdata[117 +: 35], bank_rdata[78 +: 35], bank_rdata[39 +: 35], bank_rdata[0 +: 35]}),
    .una     (c6_una),
    .target  (c6_target),
    .found   (record_found),
    .seq     (record_seq),
    .length  (record_length)
  );

  rtx_clock_gate u_c8_gate (
    .clk         (clk),
    .enable      (c7_valid),
    .test_enable (test_enable),
    .gclk        (c8_clk)
  );

  always @(posedge c8_clk) begin
    c8_conn    <= c6_conn;
    c8_gen     <= c6_gen;
    c8_found   <= record_found;
    c8_seq     <= record_seq;
    c8_length  <= record_length;
  end

  always @(posedge clk) begin
    if (rst) begin
      c6_valid <= 1'b0;
      c7_valid <= 1'b0;
      c8_valid <= 1'b0;
    end else begin
      c6_valid <= look;
      c7_valid <= c6_valid;
      c8_valid <= c7_valid;
    end
  end

  // return the credit of a request that finds no record
  assign release_credit = (c5_request & ~hole_found) | (c8_valid & ~c8_found);
  assign push_valid = c8_valid & c8_found;
  assign push_conn = c8_conn;
  assign push_seq = c8_seq;
  assign push_len = c8_length;
  assign push_gen = c8_gen;

endmodule
