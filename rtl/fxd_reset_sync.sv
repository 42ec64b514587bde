// Reset synchronizer

module fxd_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  output logic rst_n
);

  logic first_stage;
  logic second_stage;

  // Assert and release on the clock, because the scan flops have no asynchronous reset
  always_ff @(posedge clk) begin
    first_stage <= rst_pin_n;
    second_stage <= first_stage;
  end

  assign rst_n = second_stage;

endmodule
