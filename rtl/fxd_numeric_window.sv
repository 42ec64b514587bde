// Number window by implied decimals

module fxd_numeric_window
  import fxd_pkg::*;
(
  input  logic [79:0] frame,
  input  logic [8:0]  lowest,
  input  logic        negative,
  input  logic        fraction,
  input  logic        outside,
  input  logic        malformed,
  output logic [39:0] sum,
  output logic [39:1] carry,
  output logic        fill,
  output logic        number_error,
  output logic [7:0]  count,
  output logic        count_error
);

  // Constants of the complemented terms, and the same less one for a negative value
  localparam logic [39:0] CORRECTION = 40'h789c435940;
  localparam logic [39:0] CORRECTION_NEGATIVE = 40'h789c43593f;

  logic [19:0] nonzero;
  logic [47:0] window;
  logic        range_error;
  logic [9:0]  count_value;

  always_comb begin
    for (int i = 0; i < INT_DIGITS + FRACTION_DIGITS; i++) begin
      nonzero[i] = |frame[4*i +: 4];
    end
  end

  // Take 12 digits from the one worth 10^-d, and flag non-zero digits outside them
  always_comb begin
    window = '0;
    range_error = 1'b0;
    for (int s = 0; s <= FRACTION_DIGITS; s++) begin
      window = window | (48'(frame >> (4 * s)) & {48{lowest[s]}});
      range_error = range_error | (lowest[s] && |(nonzero & ~(20'hfff << s)));
    end
  end

  assign number_error = malformed || outside || range_error;

  // Weigh the digits in carry-save form. Each digit enters at the signed-digit terms of its weight
  // (10^4 = 2^13 + 2^11 - 2^8 + 2^4, for example), terms that share no bit are packed into one row,
  // and a subtracted term enters complemented. For a negative value the last row also subtracts one,
  // so that the complement of the total is the negated value.
  logic [3:0]  digit [12];
  logic [3:0]  complement [12];
  logic [39:0] rows [14];

  always_comb begin
    for (int w = 0; w < INT_DIGITS; w++) begin
      digit[w] = window[4*w +: 4];
      complement[w] = ~window[4*w +: 4];
    end
  end

  always_comb begin
    rows[0] = 40'(digit[0]) | (40'(digit[4]) << 4) | (40'(complement[4]) << 8)
            | (40'(digit[4]) << 13) | (40'(digit[5]) << 17) | (40'(digit[7]) << 21)
            | (40'(complement[8]) << 25) | (40'(digit[9]) << 30) | (40'(complement[11]) << 35);
    rows[1] = (40'(digit[1]) << 1) | (40'(complement[2]) << 5) | (40'(complement[5]) << 9)
            | (40'(digit[7]) << 13) | (40'(complement[8]) << 17) | (40'(digit[9]) << 21)
            | (40'(complement[9]) << 26) | (40'(digit[10]) << 30) | (40'(digit[11]) << 37);
    rows[2] = (40'(digit[2]) << 2) | (40'(digit[6]) << 6) | (40'(digit[3]) << 10)
            | (40'(digit[6]) << 14) | (40'(complement[9]) << 18) | (40'(digit[7]) << 23)
            | (40'(digit[8]) << 27) | (40'(complement[11]) << 32);
    rows[3] = (40'(digit[1]) << 3) | (40'(digit[2]) << 7) | (40'(digit[4]) << 11)
            | (40'(complement[5]) << 15) | (40'(complement[7]) << 19) | (40'(complement[9]) << 23)
            | (40'(digit[11]) << 27) | (40'(digit[10]) << 33);
    rows[4] = (40'(digit[3]) << 3) | (40'(digit[5]) << 7) | (40'(digit[5]) << 11)
            | (40'(digit[7]) << 15) | (40'(complement[8]) << 19) | (40'(digit[11]) << 23)
            | (40'(digit[10]) << 28);
    rows[5] = (40'(complement[3]) << 5) | (40'(digit[6]) << 9) | (40'(complement[8]) << 13)
            | (40'(complement[10]) << 18) | (40'(digit[10]) << 26) | (40'(digit[11]) << 30);
    rows[6] = (40'(digit[5]) << 5) | (40'(complement[7]) << 9) | (40'(complement[10]) << 13)
            | (40'(complement[11]) << 19);
    rows[7] = (40'(digit[7]) << 7) | (40'(complement[7]) << 11) | (40'(complement[6]) << 16)
            | (40'(digit[6]) << 20);
    rows[8] = (40'(digit[8]) << 8) | (40'(complement[11]) << 13) | (40'(digit[10]) << 20);
    rows[9] = (40'(digit[9]) << 9) | (40'(complement[9]) << 14);
    rows[10] = (40'(digit[10]) << 10) | (40'(complement[9]) << 16);
    rows[11] = (40'(digit[9]) << 11) | (40'(complement[11]) << 16);
    rows[12] = (40'(digit[11]) << 11);
    rows[13] = negative ? CORRECTION_NEGATIVE : CORRECTION;
  end

  // Reduce 14 rows to two, three rows into two at a time
  always_comb begin
    logic [39:0] level1 [10];
    logic [39:0] level2 [7];
    logic [39:0] level3 [5];
    logic [39:0] level4 [4];
    logic [39:0] level5 [3];
    for (int g = 0; g < 4; g++) begin
      {level1[2*g+1], level1[2*g]} = add3(rows[3*g], rows[3*g+1], rows[3*g+2]);
    end
    level1[8] = rows[12];
    level1[9] = rows[13];
    for (int g = 0; g < 3; g++) begin
      {level2[2*g+1], level2[2*g]} = add3(level1[3*g], level1[3*g+1], level1[3*g+2]);
    end
    level2[6] = level1[9];
    for (int g = 0; g < 2; g++) begin
      {level3[2*g+1], level3[2*g]} = add3(level2[3*g], level2[3*g+1], level2[3*g+2]);
    end
    level3[4] = level2[6];
    {level4[1], level4[0]} = add3(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];
    level4[3] = level3[4];
    {level5[1], level5[0]} = add3(level4[0], level4[1], level4[2]);
    level5[2] = level4[3];
    sum = level5[0] ^ level5[1] ^ level5[2];
    carry = 39'(level5[0] & level5[1] | level5[0] & level5[2] | level5[1] & level5[2]);
  end

  // Fill the upper bytes with ones for a value below zero
  assign fill = negative && |window;

  // Count tags hold plain digits up to 255
  assign count_value = 10'(frame[43:40]) * 10'd100 + 10'(frame[39:36]) * 10'd10 + 10'(frame[35:32]);
  assign count = count_value[7:0];
  assign count_error = malformed || negative || fraction || outside || |nonzero[19:11] || count_value > 10'd255;

  function automatic logic [79:0] add3(input logic [39:0] a, input logic [39:0] b, input logic [39:0] c);
    return {(a & b | a & c | b & c) << 1, a ^ b ^ c};
  endfunction

endmodule
