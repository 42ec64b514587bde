// Number syntax and decimal point

module fxd_numeric_point
  import fxd_pkg::*;
(
  input  logic [127:0] value,
  input  logic [4:0]   value_length,
  output logic [4:0]   point_position,
  output logic         negative,
  output logic         fraction,
  output logic         malformed
);

  logic [15:0] in_value;
  logic [15:0] digit;
  logic [15:0] point;
  logic [15:0] extra_point;
  logic [3:0]  point_index;
  logic        stray;

  // Classify the value bytes
  always_comb begin
    for (int j = 0; j < VALUE_BYTES; j++) begin
      in_value[j] = value_length > 5'(j);
      digit[j] = value[8*j+4 +: 4] == 4'h3 && value[8*j +: 4] <= 4'd9;
      point[j] = value[8*j +: 8] == POINT;
    end
  end

  // Find the point and flag a second one
  always_comb begin
    logic seen;
    seen = 1'b0;
    point_index = '0;
    for (int j = 0; j < VALUE_BYTES; j++) begin
      extra_point[j] = seen & point[j];
      seen = seen | point[j];
      point_index = point_index | (point[j] ? 4'(j) : 4'd0);
    end
    fraction = seen;
  end

  // Place the point after the last byte when there is none
  assign point_position = fraction ? {1'b0, point_index} : value_length;

  // Check the syntax
  assign negative = value[7:0] == MINUS;
  assign stray = |(in_value & ~digit & ~point & {15'h7fff, !negative});
  assign malformed = value_length > 5'(VALUE_BYTES) || stray || |extra_point || !(|digit);

endmodule
