// Dictionary address hash

module fxd_dictionary_hash
  import fxd_pkg::*;
(
  input  logic [6:0]   msg_type,
  input  logic [19:0]  tag_bcd,
  input  logic [31:0]  seed,
  input  logic [511:0] displacement,
  output logic [7:0]   address
);

  logic [13:0] hash;
  logic [5:0]  index;
  logic [7:0]  shift;

  assign hash = dictionary_hash(msg_type, tag_bcd, seed);

  // Select the displacement of the key's bucket through a full decode of the index
  assign index = hash[13:8];

  always_comb begin
    logic [7:0]  upper;
    logic [7:0]  lower;
    logic [63:0] select;
    logic [7:0]  part [8];
    upper = 8'd1 << index[5:3];
    lower = 8'd1 << index[2:0];
    shift = '0;
    for (int g = 0; g < 8; g++) begin
      part[g] = '0;
      for (int l = 0; l < 8; l++) begin
        select[8*g+l] = upper[g] & lower[l];
        part[g] = part[g] | (displacement[64*g+8*l +: 8] & {8{select[8*g+l]}});
      end
      shift = shift | part[g];
    end
  end

  assign address = hash[7:0] ^ shift;

endmodule
