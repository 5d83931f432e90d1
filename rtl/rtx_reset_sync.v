// Reset synchronizer

// The scan flops have no asynchronous reset, so the pin is sampled by two
// flops and the reset is applied synchronously. In scan mode the pin drives
// the reset directly so that reset logic is controllable from the tester.
module rtx_reset_sync (
  input  wire clk,
  input  wire rst_pin_n,
  input  wire scan_mode,
  output wire rst,
  output wire rst_state
);

  reg sync_meta;
  reg sync_out;

  // sample the pin
  always @(posedge clk) begin
    sync_meta <= rst_pin_n;
    sync_out  <= sync_meta;
  end

  // bypass in scan mode; the state without the bypass feeds other clock domains
  assign rst = scan_mode ? ~rst_pin_n : ~sync_out;
  assign rst_state = ~sync_out;

endmodule
