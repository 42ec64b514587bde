// Tokenizer field alignment

module fxd_tokenizer_field (
  input  logic [127:0] data,
  input  logic [127:0] carry_value,
  input  logic [19:0]  carry_tag,
  input  logic [3:0]   value_rotate,
  input  logic [4:0]   carry_keep,
  input  logic [4:0]   keep,
  input  logic [3:0]   tag_rotate,
  input  logic [2:0]   tag_count,
  input  logic         tag_merge,
  input  logic         tag_from_carry,
  output logic [127:0] value,
  output logic [19:0]  tag_bcd
);

  // Rotate the beat so that the first new value byte lands in its place
  logic [255:0] doubled;
  logic [127:0] rotated;

  assign doubled = {data, data};
  assign rotated = 128'(doubled >> {value_rotate, 3'b000});

  // Place carried bytes first, then new bytes, then zeros
  always_comb begin
    for (int j = 0; j < 16; j++) begin
      if (5'(j) < carry_keep) begin
        value[8*j +: 8] = carry_value[8*j +: 8];
      end else if (5'(j) < keep) begin
        value[8*j +: 8] = rotated[8*j +: 8];
      end else begin
        value[8*j +: 8] = 8'd0;
      end
    end
  end

  // Pick the tag digits that end before the separator
  logic [63:0]  nibbles;
  logic [127:0] nibbles_doubled;
  logic [19:0]  nibbles_shifted;
  logic [19:0]  new_digits;
  logic [19:0]  carried_digits;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      nibbles[4*i +: 4] = data[8*i +: 4];
    end
  end

  assign nibbles_doubled = {nibbles, nibbles};
  assign nibbles_shifted = 20'(nibbles_doubled >> {tag_rotate, 2'b00});

  always_comb begin
    for (int j = 0; j < 5; j++) begin
      new_digits[4*j +: 4] = 3'(j) < tag_count ? nibbles_shifted[4*(4-j) +: 4] : 4'd0;
    end
  end

  assign carried_digits = tag_merge ? carry_tag << {tag_count, 2'b00} : 20'd0;
  assign tag_bcd = tag_from_carry ? carry_tag : carried_digits | new_digits;

endmodule
