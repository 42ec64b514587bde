// Framing field checks

module fxd_framing
  import fxd_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  beat_ctl_t              ctl_t2,
  input  field_t                 fields_t2 [LANES],
  input  logic [LANES-1:0][3:0]  soh_position_t2,
  input  logic [LANES-1:0][2:0]  tag_digits_t2,
  input  logic [16:0]            base_t2,
  input  logic [7:0]             sum_t2,

  output reason_e                framing_reason_l1
);

  function automatic logic is_digit(input logic [7:0] character);
    return character >= 8'h30 && character <= 8'h39;
  endfunction

  // Unpack the lanes
  logic [LANES-1:0]        lane_valid;
  logic [LANES-1:0][19:0]  lane_tag;
  logic [LANES-1:0][127:0] lane_value;
  logic [LANES-1:0][4:0]   lane_length;

  for (genvar k = 0; k < LANES; k++) begin : g_unpack
    field_t field;

    assign field = fields_t2[k];
    assign lane_valid[k] = field.valid;
    assign lane_tag[k] = field.tag_bcd;
    assign lane_value[k] = field.value;
    assign lane_length[k] = field.value_length;
  end

  // Restart the message state on a first beat
  logic        message_start;
  logic [1:0]  count_q;
  logic        ten_seen_q;
  logic        header_q;
  logic        body_q;
  logic        checksum_q;
  logic        type_q;
  logic [16:0] nine_end_q;
  logic [19:0] nine_digits_q;
  logic [16:0] previous_end_q;
  logic [1:0]  count;
  logic        ten_seen;

  assign message_start = ctl_t2.valid && ctl_t2.first;
  assign count = message_start ? 2'd0 : count_q;
  assign ten_seen = !message_start && ten_seen_q;

  // Test each lane's tag and value
  logic [LANES-1:0]      valid;
  logic [LANES-1:0][1:0] position;
  logic [LANES-1:0]      is_begin;
  logic [LANES-1:0]      is_length;
  logic [LANES-1:0]      is_type;
  logic [LANES-1:0]      is_checksum;
  logic [LANES-1:0]      begin_ok;
  logic [LANES-1:0]      length_ok;
  logic [LANES-1:0]      type_ok;
  logic [LANES-1:0]      ten_before;
  logic [LANES-1:0]      header_lane;
  logic [LANES-1:0]      type_lane;
  logic [LANES-1:0]      ten_lane;

  always_comb begin
    logic ten_so_far;
    ten_so_far = ten_seen;
    for (int k = 0; k < LANES; k++) begin
      logic [2:0]   index;
      logic         digits_ok;
      logic [127:0] value;
      logic [4:0]   length;
      value = lane_value[k];
      length = lane_length[k];
      valid[k] = lane_valid[k];
      index = 3'(count) + 3'(k);
      position[k] = index > 3'd3 ? 2'd3 : index[1:0];
      is_begin[k] = lane_tag[k] == 20'h00008;
      is_length[k] = lane_tag[k] == 20'h00009;
      is_type[k] = lane_tag[k] == 20'h00035;
      is_checksum[k] = lane_tag[k] == 20'h00010;

      // Compare BeginString in message order
      begin_ok[k] = length == 5'd7;
      for (int b = 0; b < 7; b++) begin
        begin_ok[k] = begin_ok[k] && value[8*b +: 8] == BEGIN_STRING_VALUE[8*(6-b) +: 8];
      end

      // Check one to five digits
      digits_ok = 1'b1;
      for (int b = 0; b < 5; b++) begin
        if (5'(b) < length) begin
          digits_ok = digits_ok && is_digit(value[8*b +: 8]);
        end
      end
      length_ok[k] = length != 5'd0 && length <= 5'd5 && digits_ok;
      type_ok[k] = length == 5'd1 && !value[7];

      // Check the order of the framing fields
      ten_before[k] = ten_so_far;
      header_lane[k] = valid[k] && ((position[k] == 2'd0 && !(is_begin[k] && begin_ok[k]))
                                 || (position[k] == 2'd1 && !is_length[k])
                                 || (position[k] == 2'd2 && !is_type[k])
                                 || (position[k] == 2'd3 && (is_begin[k] || is_length[k] || is_type[k]))
                                 || ten_before[k]);
      type_lane[k] = valid[k] && position[k] == 2'd2 && is_type[k] && !type_ok[k];
      ten_lane[k] = valid[k] && is_checksum[k];
      ten_so_far = ten_so_far || ten_lane[k];
    end
  end

  // Align the digits of lanes 0 and 1 to the right, for the message's second field, which ends in one of
  // them when it ends in this beat. Its tag is not checked here, because a second field other than 9 is
  // a HEADER error, which ranks lower.
  logic             nine_here;
  logic [1:0]       nine_index;
  logic [16:0]      nine_end;
  logic             nine_format_bad;
  logic [1:0][19:0] aligned_digits;
  logic [1:0]       below_hundred;
  logic [1:0][6:0]  small_value;
  logic [19:0]      nine_digits;

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      logic [127:0] value;
      logic [19:0]  digits;
      value = lane_value[j];
      digits = 20'd0;
      for (int p = 0; p < 5; p++) begin
        for (int length = 1; length <= 5; length++) begin
          if (p < length && lane_length[j] == 5'(length)) begin
            digits[4*p +: 4] = value[8*(length-1-p) +: 4];
          end
        end
      end
      aligned_digits[j] = digits;
    end
  end

  for (genvar j = 0; j < 2; j++) begin : g_small
    assign below_hundred[j] = aligned_digits[j][19:8] == 12'd0;
    assign small_value[j] = 7'(aligned_digits[j][7:4]) * 7'd10 + 7'(aligned_digits[j][3:0]);
  end

  assign nine_index = count == 2'd0 ? 2'd1 : 2'd0;
  assign nine_here = count <= 2'd1 && valid[nine_index];
  assign nine_end = base_t2 + 17'(soh_position_t2[nine_index]) + 17'd1;
  assign nine_format_bad = nine_here && !length_ok[nine_index];
  assign nine_digits = aligned_digits[nine_index[0]];

  // Check CheckSum and BodyLength as if field 10 were in each lane, and choose by its lane afterwards
  logic [16:0]      nine_value;
  logic [LANES-1:0] checksum_ok;
  logic [LANES-1:0] length_match;

  assign nine_value = 17'(nine_digits_q[3:0]) + 17'(nine_digits_q[7:4]) * 17'd10
                    + 17'(nine_digits_q[11:8]) * 17'd100 + 17'(nine_digits_q[15:12]) * 17'd1000
                    + 17'(nine_digits_q[19:16]) * 17'd10000;

  // Find where a field 10 in each lane would start
  logic [LANES-1:0][16:0] ten_start;
  logic [LANES-1:0][3:0]  before_ten;

  assign ten_start[0] = previous_end_q;
  assign before_ten[0] = 4'd0;

  for (genvar k = 1; k < LANES; k++) begin : g_start
    assign before_ten[k] = soh_position_t2[k-1];
    assign ten_start[k] = base_t2 + 17'(soh_position_t2[k-1]) + 17'd1;
  end

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      logic [127:0] value;
      logic [7:0]  ten_bytes;
      logic [7:0]  sum_before;
      logic [9:0]  checksum_value;
      logic        format_ok;
      logic [1:0]  near_match;
      logic        far_match;

      // Take away the bytes of "10=nnn" and its SOH, with a '0' for each leading zero of the tag
      value = lane_value[k];
      ten_bytes = 8'h6f + 8'h30 * 8'(tag_digits_t2[k] - 3'd1) + value[7:0] + value[15:8] + value[23:16];
      sum_before = sum_t2 - ten_bytes;
      checksum_value = 10'(value[3:0]) * 10'd100 + 10'(value[11:8]) * 10'd10 + 10'(value[19:16]);
      format_ok = lane_length[k] == 5'd3 && is_digit(value[7:0]) && is_digit(value[15:8])
               && is_digit(value[23:16]);
      checksum_ok[k] = format_ok && checksum_value == 10'(sum_before);

      // Count from the end of field 9 to the start of field 10, in this beat or across beats
      for (int j = 0; j < 2; j++) begin
        logic [3:0] near_count;
        near_count = before_ten[k] - soh_position_t2[j];
        near_match[j] = below_hundred[j] && small_value[j] == 7'(near_count);
      end
      far_match = ten_start[k] - nine_end_q == nine_value;
      length_match[k] = nine_here ? near_match[nine_index[0]] : far_match;
    end
  end

  logic ten_here;
  logic checksum_bad;
  logic body_bad;

  assign ten_here = |ten_lane;
  assign checksum_bad = |(ten_lane & ~checksum_ok);
  assign body_bad = nine_format_bad || |(ten_lane & ~length_match);

  // Find the end of the beat's last field
  logic        any_field;
  logic [16:0] last_end;

  always_comb begin
    any_field = 1'b0;
    last_end = previous_end_q;
    for (int k = 0; k < LANES; k++) begin
      if (valid[k]) begin
        any_field = 1'b1;
        last_end = base_t2 + 17'(soh_position_t2[k]) + 17'd1;
      end
    end
  end

  // Collect the errors of the message
  logic       header_now;
  logic       body_now;
  logic       checksum_now;
  logic       type_now;
  logic       missing_ten;
  logic [2:0] field_total;

  assign header_now = (!message_start && header_q) || |header_lane;
  assign body_now = (!message_start && body_q) || body_bad;
  assign checksum_now = (!message_start && checksum_q) || checksum_bad;
  assign type_now = (!message_start && type_q) || |type_lane;
  assign missing_ten = ctl_t2.last && !ten_seen && !ten_here;

  always_comb begin
    field_total = 3'(count);
    for (int k = 0; k < LANES; k++) begin
      field_total = field_total + 3'(valid[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= 2'd0;
      ten_seen_q <= 1'b0;
      header_q <= 1'b0;
      body_q <= 1'b0;
      checksum_q <= 1'b0;
      type_q <= 1'b0;
    end else if (ctl_t2.valid) begin
      count_q <= field_total > 3'd3 ? 2'd3 : field_total[1:0];
      ten_seen_q <= ten_seen || ten_here;
      header_q <= header_now;
      body_q <= body_now;
      checksum_q <= checksum_now;
      type_q <= type_now;
    end
  end

  always_ff @(posedge clk) begin
    if (nine_here) begin
      nine_end_q <= nine_end;
      nine_digits_q <= nine_digits;
    end
    if (ctl_t2.valid && any_field) begin
      previous_end_q <= last_end;
    end
  end

  // Keep the reasons known before L1 and the missing field 10 beside the message flags, and rank them all
  // after the register, where L2 has time for it
  logic [5:0] early_reason_q;
  logic       missing_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      early_reason_q <= REASON_NONE;
      missing_q <= 1'b0;
    end else if (ctl_t2.valid) begin
      early_reason_q <= ctl_t2.framing_reason;
      missing_q <= missing_ten;
    end
  end

  always_comb begin
    if (early_reason_q != REASON_NONE) begin
      framing_reason_l1 = reason_e'(early_reason_q);
    end else if (header_q || missing_q) begin
      framing_reason_l1 = REASON_HEADER;
    end else if (body_q) begin
      framing_reason_l1 = REASON_BODY_LENGTH;
    end else if (checksum_q) begin
      framing_reason_l1 = REASON_CHECKSUM;
    end else if (type_q) begin
      framing_reason_l1 = REASON_MSG_TYPE;
    end else begin
      framing_reason_l1 = REASON_NONE;
    end
  end

endmodule
