// Number digits aligned on the decimal point

module fxd_numeric_frame
  import fxd_pkg::*;
(
  input  logic [127:0] value,
  input  logic [4:0]   point_position,
  input  logic         fraction,
  output logic [79:0]  frame,
  output logic         outside
);

  logic [63:0]  nibbles;
  logic [63:0]  digits;
  logic [63:0]  reversed;
  logic [167:0] spread;

  // Keep the digits, and zero the sign, the point and the padding
  always_comb begin
    for (int j = 0; j < VALUE_BYTES; j++) begin
      nibbles[4*j +: 4] = value[8*j+4 +: 4] == 4'h3 && value[8*j +: 4] <= 4'd9 ? value[8*j +: 4] : 4'd0;
    end
  end

  // Close the gap left by the point
  always_comb begin
    for (int j = 0; j < VALUE_BYTES - 1; j++) begin
      digits[4*j +: 4] = fraction && point_position <= 5'(j) ? nibbles[4*j+4 +: 4] : nibbles[4*j +: 4];
    end
    digits[63:60] = fraction ? 4'd0 : nibbles[63:60];
  end

  // Put the units digit at frame position 8
  always_comb begin
    for (int k = 0; k < VALUE_BYTES; k++) begin
      reversed[4*k +: 4] = digits[4*(VALUE_BYTES-1-k) +: 4];
    end
  end

  assign spread = {72'd0, reversed, 32'd0} << (4 * point_position);
  assign frame = spread[143:64];
  assign outside = |spread[63:0] || |spread[167:144];

endmodule
