// Payload staging buffer

module rtx_staging (
  input  wire         clk,
  input  wire         rst,

  // write side
  input  wire         push,
  input  wire [511:0] push_data,

  // oldest beat, read ahead into the macro output
  output reg          head_valid,
  output wire [511:0] head_data,
  input  wire         pop,

  // beats held, including the head
  output reg  [6:0]   count
);

  reg [5:0] write_pointer;
  reg [5:0] read_pointer;

  // Read ahead whenever the port is free and the head slot will be empty
  wire       read = !push & (pop ? (count > 7'd1) : (!head_valid & (count != 7'd0)));
  wire [5:0] read_address = pop ? read_pointer + 6'd1 : read_pointer;
  wire [5:0] address = push ? write_pointer : read_address;
  wire       enable = push | read;

  // A write replaces the macro output, so a head that is not taken is read again later
  always @(posedge clk) begin
    if (rst) begin
      head_valid    <= 1'b0;
      write_pointer <= 6'd0;
      read_pointer  <= 6'd0;
      count         <= 7'd0;
    end else begin
      head_valid    <= read | (head_valid & !pop & !push);
      write_pointer <= write_pointer + {5'd0, push};
      read_pointer  <= read_pointer + {5'd0, pop};
      count         <= count + {6'd0, push} - {6'd0, pop};
    end
  end

  // Two macros side by side
  rtx_sram_64x256 u_low (
    .clk   (clk),
    .ce    (enable),
    .we    (push),
    .addr  (address),
    .wdata (push_data[255:0]),
    .rdata (head_data[255:0])
  );

  rtx_sram_64x256 u_high (
    .clk   (clk),
    .ce    (enable),
    .we    (push),
    .addr  (address),
    .wdata (push_data[511:256]),
    .rdata (head_data[511:256])
  );

endmodule
