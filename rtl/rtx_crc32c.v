// CRC32c engine for the unmarked FPDU

module rtx_crc32c (
  input  wire         clk,
  input  wire         rst,
  input  wire         test_enable,

  // unmarked block entering the pipeline register
  input  wire [511:0] block_next,
  input  wire         block_load,
  input  wire         block_first,
  input  wire         block_data,
  input  wire         block_last,
  input  wire [3:0]   block_rewind,

  // pipeline register leaving
  input  wire         block_valid,
  input  wire         advance,

  // results in FPDU order
  input  wire         result_pop,
  output wire [31:0]  result
);

  // Reduce each quarter of the block
  wire [31:0] quarter_sum [0:3];

  genvar quarter;
  generate
    for (quarter = 0; quarter < 4; quarter = quarter + 1) begin : g_quarter
      rtx_crc32c_tree #(
        .WIDTH  (128),
        .OFFSET (128 * quarter)
      ) u_tree (
        .data (block_next[128 * quarter +: 128]),
        .sum  (quarter_sum[quarter])
      );
    end
  endgenerate

  // Register the partial sums
  wire partial_clk;

  rtx_clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (block_load),
    .test_enable (test_enable),
    .gclk        (partial_clk)
  );

  reg [127:0] partial;

  always @(posedge partial_clk) begin
    partial <= {quarter_sum[3], quarter_sum[2], quarter_sum[1], quarter_sum[0]};
  end

  reg       partial_first;
  reg       partial_data;
  reg       partial_last;
  reg [3:0] partial_rewind;

  always @(posedge clk) begin
    if (block_load) begin
      partial_first  <= block_first;
      partial_data   <= block_data;
      partial_last   <= block_last;
      partial_rewind <= block_rewind;
    end
  end

  // Fold one block into the state
  reg  [31:0] state;
  wire [31:0] state_start = partial_first ? 32'hFFFFFFFF : state;
  wire [31:0] state_shifted;

  rtx_crc32c_matrix #(
    .STEPS (512)
  ) u_block_step (
    .state_in  (state_start),
    .state_out (state_shifted)
  );

  wire [31:0] block_sum = partial[31:0] ^ partial[63:32] ^ partial[95:64] ^ partial[127:96];
  wire [31:0] state_next = state_shifted ^ block_sum;
  wire        block_step = advance & block_valid & partial_data;
  wire        block_final = advance & block_valid & partial_last;

  always @(posedge clk) begin
    if (block_step)
      state <= state_next;
  end

  // Undo the zero fill of the last block, 0 to 12 bytes here
  // Each rewind is applied to the state and to the block sum apart, and the
  // halves are joined, so that only one matrix lies between state and fine_state.
  wire [31:0] state_back_4;
  wire [31:0] state_back_8;
  wire [31:0] state_back_12;
  wire [31:0] sum_back_4;
  wire [31:0] sum_back_8;
  wire [31:0] sum_back_12;

  rtx_crc32c_matrix #(.STEPS(480)) u_state_back_4  (.state_in(state_start), .state_out(state_back_4));
  rtx_crc32c_matrix #(.STEPS(448)) u_state_back_8  (.state_in(state_start), .state_out(state_back_8));
  rtx_crc32c_matrix #(.STEPS(416)) u_state_back_12 (.state_in(state_start), .state_out(state_back_12));
  rtx_crc32c_matrix #(.STEPS(-32)) u_sum_back_4    (.state_in(block_sum), .state_out(sum_back_4));
  rtx_crc32c_matrix #(.STEPS(-64)) u_sum_back_8    (.state_in(block_sum), .state_out(sum_back_8));
  rtx_crc32c_matrix #(.STEPS(-96)) u_sum_back_12   (.state_in(block_sum), .state_out(sum_back_12));

  wire [31:0] back_4 = state_back_4 ^ sum_back_4;
  wire [31:0] back_8 = state_back_8 ^ sum_back_8;
  wire [31:0] back_12 = state_back_12 ^ sum_back_12;

  reg [31:0] fine_state;

  always @(posedge clk) begin
    if (block_final) begin
      case (partial_rewind[1:0])
        2'd0:    fine_state <= state_next;
        2'd1:    fine_state <= back_4;
        2'd2:    fine_state <= back_8;
        default: fine_state <= back_12;
      endcase
    end
  end

  reg       fine_valid;
  reg [1:0] coarse_rewind;

  always @(posedge clk) begin
    if (rst)
      fine_valid <= 1'b0;
    else
      fine_valid <= block_final;
  end

  always @(posedge clk) begin
    if (block_final)
      coarse_rewind <= partial_rewind[3:2];
  end

  // Undo the rest of the zero fill, 0 to 48 bytes
  wire [31:0] back_16;
  wire [31:0] back_32;
  wire [31:0] back_48;

  rtx_crc32c_matrix #(.STEPS(-128)) u_back_16 (.state_in(fine_state), .state_out(back_16));
  rtx_crc32c_matrix #(.STEPS(-256)) u_back_32 (.state_in(fine_state), .state_out(back_32));
  rtx_crc32c_matrix #(.STEPS(-384)) u_back_48 (.state_in(fine_state), .state_out(back_48));

  reg [31:0] crc_final;

  always @(*) begin
    case (coarse_rewind)
      2'd0:    crc_final = ~fine_state;
      2'd1:    crc_final = ~back_16;
      2'd2:    crc_final = ~back_32;
      default: crc_final = ~back_48;
    endcase
  end

  // Queue results until the output stage inserts them
  reg [31:0] queue [0:3];
  reg [1:0]  write_pointer;
  reg [1:0]  read_pointer;

  always @(posedge clk) begin
    if (fine_valid)
      queue[write_pointer] <= crc_final;
  end

  always @(posedge clk) begin
    if (rst) begin
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
    end else begin
      if (fine_valid)
        write_pointer <= write_pointer + 2'd1;
      if (result_pop)
        read_pointer <= read_pointer + 2'd1;
    end
  end

  assign result = queue[read_pointer];

endmodule
