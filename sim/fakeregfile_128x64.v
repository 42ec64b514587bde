// Behavioural model of fakeregfile_128x64

module fakeregfile_128x64 (
  input rclk,
  input wclk,
  input [6:0] raddr_in,
  input [6:0] waddr_in,
  input ren_in,
  input wen_in,
  input [63:0] wdata_in,
  input [63:0] wmask_in,
  output reg [63:0] rdata_out
);

  reg [63:0] mem [0:127];

  // Write the unmasked bits
  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  // Read the addressed row
  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= mem[raddr_in];
  end

endmodule
