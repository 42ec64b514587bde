// Field lane

module fxd_lane
  import fxd_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  field_t       field_t2,
  input  logic [31:0]  seed,
  input  logic [511:0] displacement,
  input  logic [127:0] dict_rdata,
  output logic         dict_read,
  output logic [7:0]   dict_addr,
  output lane_result_t result_l3,
  output lane_data_t   data_g1,
  output logic         descriptor_return
);

  // L1: key, dictionary address and number syntax
  logic        framing_tag;
  logic [16:0] tag_binary;
  logic [4:0]  point_position;
  logic        negative;
  logic        fraction;
  logic        malformed;

  assign framing_tag = field_t2.tag_bcd == 20'h00008 || field_t2.tag_bcd == 20'h00009
                    || field_t2.tag_bcd == 20'h00010 || field_t2.tag_bcd == 20'h00035;

  assign tag_binary = 17'(field_t2.tag_bcd[19:16]) * 17'd10000
                    + 17'(field_t2.tag_bcd[15:12]) * 17'd1000
                    + 17'(field_t2.tag_bcd[11:8]) * 17'd100
                    + 17'(field_t2.tag_bcd[7:4]) * 17'd10
                    + 17'(field_t2.tag_bcd[3:0]);

  // The macro's own input register ends L1
  assign dict_read = field_t2.valid && !framing_tag;

  fxd_dictionary_hash u_hash (
    .msg_type     (field_t2.msg_type),
    .tag_bcd      (field_t2.tag_bcd),
    .seed         (seed),
    .displacement (displacement),
    .address      (dict_addr)
  );

  fxd_numeric_point u_point (
    .value          (field_t2.value),
    .value_length   (field_t2.value_length),
    .point_position (point_position),
    .negative       (negative),
    .fraction       (fraction),
    .malformed      (malformed)
  );

  // L1 register
  logic         clk_l1;
  logic         valid_l1;
  logic         framing_l1;
  logic [16:0]  tag_l1;
  logic [6:0]   msg_type_l1;
  logic [127:0] value_l1;
  logic         length_one_l1;
  logic         length_short_l1;
  logic         length_fits_l1;
  logic [4:0]   point_position_l1;
  logic         negative_l1;
  logic         fraction_l1;
  logic         malformed_l1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_l1 <= 1'b0;
    end else begin
      valid_l1 <= field_t2.valid;
    end
  end

  fxd_clock_gate u_gate_l1 (
    .clk         (clk),
    .enable      (field_t2.valid),
    .test_enable (scan_en),
    .gated_clk   (clk_l1)
  );

  always_ff @(posedge clk_l1) begin
    framing_l1 <= framing_tag;
    tag_l1 <= tag_binary;
    msg_type_l1 <= field_t2.msg_type;
    value_l1 <= field_t2.value;
    // An empty value comes only with a syntax error, so the lower bound needs no check
    length_one_l1 <= field_t2.value_length == 5'd1;
    length_short_l1 <= field_t2.value_length <= 5'd8;
    length_fits_l1 <= field_t2.value_length <= 5'd16;
    point_position_l1 <= point_position;
    negative_l1 <= negative;
    fraction_l1 <= fraction;
    malformed_l1 <= malformed;
  end

  // L2: key compare on both ways, way 0 first, and the number frame
  dict_entry_t way0;
  dict_entry_t way1;
  logic        match0;
  logic        match1;
  logic        hit0;
  logic        hit1;
  dict_entry_t entry;

  assign way0 = dict_entry_t'(dict_rdata[63:0]);
  assign way1 = dict_entry_t'(dict_rdata[127:64]);
  assign match0 = way0.valid && way0.msg_type == msg_type_l1 && way0.tag == tag_l1;
  assign match1 = way1.valid && way1.msg_type == msg_type_l1 && way1.tag == tag_l1;
  assign hit0 = !framing_l1 && match0;
  assign hit1 = !framing_l1 && !match0 && match1;
  assign entry = (way0 & {64{hit0}}) | (way1 & {64{hit1}});

  // Decode the frame position worth 10^-d; settings above 8 act as 8
  logic [8:0] lowest;

  always_comb begin
    lowest[0] = entry.decimals >= 4'(FRACTION_DIGITS);
    for (int s = 1; s <= FRACTION_DIGITS; s++) begin
      lowest[s] = entry.decimals == 4'(FRACTION_DIGITS - s);
    end
  end

  logic [79:0] frame;
  logic        outside;

  fxd_numeric_frame u_frame (
    .value          (value_l1),
    .point_position (point_position_l1),
    .fraction       (fraction_l1),
    .frame          (frame),
    .outside        (outside)
  );

  // L2 register
  logic         clk_l2;
  logic         valid_l2;
  logic         framing_l2;
  logic         hit_l2;
  logic [2:0]   field_type_l2;
  logic [8:0]   lowest_l2;
  logic [5:0]   offset_l2;
  logic [5:0]   group_l2;
  logic [5:0]   opens_l2;
  logic         delimiter_l2;
  logic [5:0]   index_l2;
  logic         spare_l2;
  logic [16:0]  tag_l2;
  logic [127:0] value_l2;
  logic         length_one_l2;
  logic         length_short_l2;
  logic         length_fits_l2;
  logic [79:0]  frame_l2;
  logic         negative_l2;
  logic         fraction_l2;
  logic         outside_l2;
  logic         malformed_l2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_l2 <= 1'b0;
    end else begin
      valid_l2 <= valid_l1;
    end
  end

  fxd_clock_gate u_gate_l2 (
    .clk         (clk),
    .enable      (valid_l1),
    .test_enable (scan_en),
    .gated_clk   (clk_l2)
  );

  always_ff @(posedge clk_l2) begin
    framing_l2 <= framing_l1;
    hit_l2 <= hit0 || hit1;
    field_type_l2 <= entry.field_type;
    lowest_l2 <= lowest;
    offset_l2 <= entry.offset;
    group_l2 <= entry.group;
    opens_l2 <= entry.opens;
    delimiter_l2 <= entry.delimiter;
    index_l2 <= entry.index;
    spare_l2 <= entry.spare;
    tag_l2 <= tag_l1;
    value_l2 <= value_l1;
    length_one_l2 <= length_one_l1;
    length_short_l2 <= length_short_l1;
    length_fits_l2 <= length_fits_l1;
    frame_l2 <= frame;
    negative_l2 <= negative_l1;
    fraction_l2 <= fraction_l1;
    outside_l2 <= outside;
    malformed_l2 <= malformed_l1;
  end

  // L3: value rules by field type
  logic [39:0] sum;
  logic [39:1] carry;
  logic        fill;
  logic        number_error;
  logic [7:0]  count;
  logic        count_error;
  logic        count_tag;
  logic        type_error;
  logic        value_error;

  fxd_numeric_window u_window (
    .frame        (frame_l2),
    .lowest       (lowest_l2),
    .negative     (negative_l2),
    .fraction     (fraction_l2),
    .outside      (outside_l2),
    .malformed    (malformed_l2),
    .sum          (sum),
    .carry        (carry),
    .fill         (fill),
    .number_error (number_error),
    .count        (count),
    .count_error  (count_error)
  );

  always_comb begin
    case (field_type_e'(field_type_l2))
      TYPE_CHAR: type_error = !length_one_l2;
      TYPE_STRING8: type_error = !length_short_l2;
      TYPE_STRING16: type_error = !length_fits_l2;
      TYPE_NUMBER: type_error = number_error;
      default: type_error = 1'b0;
    endcase
  end

  assign count_tag = hit_l2 && opens_l2 != 6'd0;

  // Keep a number as its two carry-save rows and any other type as its bytes in place, in one register.
  // Strings arrive zero-filled beyond their length, so they need no padding.
  logic [127:0] shifted;
  logic [127:0] payload;

  assign shifted = value_l2 << (8 * offset_l2[2:0]);
  assign payload = field_type_l2 == 3'(TYPE_NUMBER) ? {shifted[127:79], carry, sum} : shifted;
  assign value_error = hit_l2 && (type_error || (count_tag && count_error));

  // L3 register; the result's flags, like its other fields, hold only while valid is set
  logic         clk_l3;
  logic         valid_l3;
  logic         framing_l3;
  logic         hit_l3;
  logic         value_error_l3;
  logic [2:0]   field_type_l3;
  logic [5:0]   offset_l3;
  logic [5:0]   group_l3;
  logic [5:0]   opens_l3;
  logic         delimiter_l3;
  logic [5:0]   index_l3;
  logic         spare_l3;
  logic [7:0]   count_l3;
  logic [16:0]  tag_l3;
  logic [127:0] payload_l3;
  logic         fill_l3;
  logic         negative_l3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_l3 <= 1'b0;
      descriptor_return <= 1'b0;
    end else begin
      valid_l3 <= valid_l2;
      descriptor_return <= valid_l2 && !count_tag;
    end
  end

  fxd_clock_gate u_gate_l3 (
    .clk         (clk),
    .enable      (valid_l2),
    .test_enable (scan_en),
    .gated_clk   (clk_l3)
  );

  always_ff @(posedge clk_l3) begin
    framing_l3 <= framing_l2;
    hit_l3 <= hit_l2;
    value_error_l3 <= value_error;
    field_type_l3 <= field_type_l2;
    offset_l3 <= offset_l2;
    group_l3 <= group_l2;
    opens_l3 <= opens_l2;
    delimiter_l3 <= delimiter_l2;
    index_l3 <= index_l2;
    spare_l3 <= spare_l2;
    count_l3 <= count;
    tag_l3 <= tag_l2;
    payload_l3 <= payload;
    fill_l3 <= fill;
    negative_l3 <= negative_l2;
  end

  assign result_l3.valid = valid_l3;
  assign result_l3.framing = framing_l3;
  assign result_l3.hit = hit_l3;
  assign result_l3.unknown_tag = !framing_l3 && !hit_l3;
  assign result_l3.value_error = value_error_l3;
  assign result_l3.field_type = field_type_l3;
  assign result_l3.offset = offset_l3;
  assign result_l3.group = group_l3;
  assign result_l3.opens = opens_l3;
  assign result_l3.delimiter = delimiter_l3;
  assign result_l3.index = index_l3;
  assign result_l3.spare = spare_l3;
  assign result_l3.count = count_l3;
  assign result_l3.tag = tag_l3;

  // G1: record bytes in the window of the field's slot
  logic [63:0]  number;
  logic         stores;
  logic         is_char;
  logic         is_string16;
  logic         is_number;
  logic [15:0]  image_enable;

  fxd_numeric_value u_value (
    .sum      (payload_l3[39:0]),
    .carry    ({payload_l3[78:40], 1'b0}),
    .negative (negative_l3),
    .fill     (fill_l3),
    .value    (number)
  );

  assign stores = field_type_l3 >= 3'(TYPE_CHAR) && field_type_l3 <= 3'(TYPE_NUMBER);
  assign is_char = field_type_l3 == 3'(TYPE_CHAR);
  assign is_string16 = field_type_l3 == 3'(TYPE_STRING16);
  assign is_number = field_type_l3 == 3'(TYPE_NUMBER);

  assign image_enable = {{8{is_string16}}, {7{!is_char}}, 1'b1};

  // G1 register
  logic         clk_g1;
  logic         write_g1;
  logic [2:0]   slot_g1;
  logic [15:0]  byte_enable_g1;
  logic [127:0] data_g1_bytes;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_g1 <= 1'b0;
    end else begin
      write_g1 <= valid_l3 && hit_l3 && group_l3 == 6'd0 && stores && !value_error_l3;
    end
  end

  fxd_clock_gate u_gate_g1 (
    .clk         (clk),
    .enable      (valid_l3),
    .test_enable (scan_en),
    .gated_clk   (clk_g1)
  );

  always_ff @(posedge clk_g1) begin
    slot_g1 <= offset_l3[5:3];
    byte_enable_g1 <= image_enable << offset_l3[2:0];
    data_g1_bytes <= is_number ? 128'(number) << (8 * offset_l3[2:0]) : payload_l3;
  end

  assign data_g1.write = write_g1;
  assign data_g1.slot = slot_g1;
  assign data_g1.byte_enable = byte_enable_g1;
  assign data_g1.data = data_g1_bytes;

endmodule
