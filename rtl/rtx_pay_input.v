// Payload input skid and staging

module rtx_pay_input (
  input  wire         clk,
  input  wire         rst,
  input  wire         test_enable,

  // payload port
  input  wire         pay_valid,
  output wire         pay_ready,
  input  wire [511:0] pay_data,
  input  wire         pay_first,
  input  wire         pay_last,
  input  wire [6:0]   pay_bytes,
  input  wire [13:0]  pay_len,

  // options requests
  output wire         request_push,
  input  wire         request_room,

  // framed output stalled by the receiver
  input  wire         blocked,

  // payload beats in order
  output reg          beat_valid,
  output reg  [511:0] beat_data,
  input  wire         beat_take,

  // ULPDU lengths in order
  output wire         length_valid,
  output wire [13:0]  length,
  input  wire         length_take
);

  // Drop beats until a first beat, after reset and after each last beat
  reg  expect_first;
  wire accept = pay_valid & pay_ready;
  wire arrive = accept & (pay_first | !expect_first);

  always @(posedge clk) begin
    if (rst)
      expect_first <= 1'b1;
    else if (accept)
      expect_first <= arrive ? pay_last : 1'b1;
  end

  // Clear the bytes past pay_bytes, so that pad, CRC slot and the CRC input start out as zero
  wire [511:0] pay_masked;

  genvar index;
  generate
    for (index = 0; index < 64; index = index + 1) begin : g_byte
      wire keep;
      if (index < 63) begin : g_compare
        localparam [5:0] POSITION = index;
        assign keep = pay_bytes[6] | (pay_bytes[5:0] > POSITION);
      end else begin : g_full
        assign keep = pay_bytes[6];
      end
      assign pay_masked[8 * index +: 8] = pay_data[8 * index +: 8] & {8{keep}};
    end
  endgenerate

  // Staging buffer
  wire         stage_head_valid;
  wire [511:0] stage_head_data;
  wire [6:0]   stage_count;
  wire         stage_push;
  wire         stage_pop;

  reg          spare_valid;
  reg  [511:0] spare_data;

  rtx_staging u_staging (
    .clk        (clk),
    .rst        (rst),
    .push       (stage_push),
    .push_data  (spare_data),
    .head_valid (stage_head_valid),
    .head_data  (stage_head_data),
    .pop        (stage_pop),
    .count      (stage_count)
  );

  // Keep the order front beat, staged beats, spare beat
  wire stage_empty = (stage_count == 7'd0);
  wire stage_full = (stage_count == 7'd64);
  wire front_free = !beat_valid | beat_take;
  wire front_from_stage = front_free & stage_head_valid;
  wire front_from_spare = front_free & stage_empty & spare_valid;
  wire front_from_port = front_free & stage_empty & !spare_valid & arrive;
  wire front_load = front_from_stage | front_from_spare | front_from_port;
  wire spare_load = arrive & !front_from_port;

  // Stage the spare beat only while the framed output is stalled
  assign stage_push = spare_valid & blocked & !stage_full & !front_from_spare;
  assign stage_pop = front_from_stage;

  wire         spare_valid_next = spare_load | (spare_valid & !front_from_spare & !stage_push);
  wire [6:0]   stage_count_next = stage_count + {6'd0, stage_push} - {6'd0, stage_pop};
  wire [511:0] front_next = stage_head_valid ? stage_head_data : (spare_valid ? spare_data : pay_masked);

  wire front_clk;
  wire spare_clk;

  rtx_clock_gate u_front_gate (
    .clk         (clk),
    .enable      (front_load),
    .test_enable (test_enable),
    .gclk        (front_clk)
  );

  rtx_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (test_enable),
    .gclk        (spare_clk)
  );

  always @(posedge front_clk) begin
    beat_data <= front_next;
  end

  always @(posedge spare_clk) begin
    spare_data <= pay_masked;
  end

  // Length queue, head in entry 0
  reg  [13:0] queue [0:7];
  reg  [3:0]  queue_count;
  reg         queue_full;
  reg         ready_stage;
  wire        queue_push = accept & pay_first;
  wire [3:0]  queue_count_held = queue_count - {3'd0, length_take};
  wire [3:0]  queue_count_added = queue_count_held + 4'd1;

  // Write pay_len behind the last length held, one slot lower when the head leaves in the same cycle
  // The free slot is written in every cycle, so that pay_valid stays off the write enables.
  genvar slot;
  generate
    for (slot = 0; slot < 8; slot = slot + 1) begin : g_slot
      localparam [3:0] FREE = slot;
      localparam [3:0] LAST = slot + 1;
      wire write_here = length_take ? (queue_count == LAST) : (queue_count == FREE);
      always @(posedge clk) begin
        if (write_here)
          queue[slot] <= pay_len;
        else if (length_take)
          queue[slot] <= queue[(slot + 1) % 8];
      end
    end
  endgenerate

  assign length_valid = (queue_count != 4'd0);
  assign length = queue[0];
  assign request_push = queue_push;

  // Accept a beat only with room in the spare register and both queues, and not while staged beats drain
  // The ready is the AND of registered flags, so that no port input reaches it
  // and the flags can sit apart from the state they follow.
  always @(posedge clk) begin
    if (rst) begin
      beat_valid  <= 1'b0;
      spare_valid <= 1'b0;
      queue_count <= 4'd0;
      queue_full  <= 1'b0;
      ready_stage <= 1'b0;
    end else begin
      beat_valid  <= front_load | (beat_valid & !beat_take);
      spare_valid <= spare_valid_next;
      queue_count <= queue_push ? queue_count_added : queue_count_held;
      queue_full  <= queue_push ? (queue_count_added == 4'd8) : (queue_count_held == 4'd8);
      ready_stage <= (stage_count_next == 7'd0) | blocked;
    end
  end

  assign pay_ready = !spare_valid & !queue_full & request_room & ready_stage;

endmodule
