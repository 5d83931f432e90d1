// CRC32c state advance over zero bits

module rtx_crc32c_matrix #(
  parameter integer STEPS = 512
) (
  input  wire [31:0] state_in,
  output wire [31:0] state_out
);

  localparam [31:0] POLY = 32'h82F63B78;

  // Advance one zero bit
  function automatic [31:0] step_forward(input [31:0] state);
    begin
      step_forward = state[0] ? ((state >> 1) ^ POLY) : (state >> 1);
    end
  endfunction

  // Undo one zero bit, which is possible because the polynomial has bit 31 set
  function automatic [31:0] step_backward(input [31:0] state);
    reg [30:0] unfolded;
    begin
      unfolded = state[31] ? (state[30:0] ^ POLY[30:0]) : state[30:0];
      step_backward = {unfolded, state[31]};
    end
  endfunction

  // Build the columns of the state matrix, column c in bits 32c+31:32c
  function automatic [1023:0] matrix_columns(input integer steps);
    integer column;
    integer step;
    reg [31:0] state;
    begin
      matrix_columns = 1024'b0;
      for (column = 0; column < 32; column = column + 1) begin
        state = 32'b1 << column;
        for (step = 0; step < (steps < 0 ? -steps : steps); step = step + 1) begin
          if (steps < 0)
            state = step_backward(state);
          else
            state = step_forward(state);
        end
        matrix_columns[32 * column +: 32] = state;
      end
    end
  endfunction

  localparam [1023:0] COLUMNS = matrix_columns(STEPS);

  genvar out_bit;
  genvar column;
  generate
    for (out_bit = 0; out_bit < 32; out_bit = out_bit + 1) begin : g_row
      wire [31:0] row;
      for (column = 0; column < 32; column = column + 1) begin : g_column
        assign row[column] = COLUMNS[32 * column + out_bit] & state_in[column];
      end
      assign state_out[out_bit] = ^row;
    end
  endgenerate

endmodule
