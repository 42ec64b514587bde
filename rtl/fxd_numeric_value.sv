// Fixed-point value of a number

module fxd_numeric_value
  import fxd_pkg::*;
(
  input  logic [39:0] sum,
  input  logic [39:0] carry,
  input  logic        negative,
  input  logic        fill,
  output logic [63:0] value
);

  logic [39:0] total;

  // Add the two rows with a parallel-prefix carry tree
  always_comb begin
    logic [39:0] carries;
    logic [39:0] propagates;
    carries = sum & carry;
    propagates = sum ^ carry;
    for (int level = 0; level < 6; level++) begin
      for (int i = 39; i > 0; i--) begin
        if (i >= 1 << level) begin
          carries[i] = carries[i] | (propagates[i] & carries[i - (1 << level)]);
          propagates[i] = propagates[i] & propagates[i - (1 << level)];
        end
      end
    end
    total = sum ^ carry ^ {carries[38:0], 1'b0};
  end

  // Complement a negative total, which is the magnitude less one
  assign value = {{24{fill}}, total ^ {40{negative}}};

endmodule
