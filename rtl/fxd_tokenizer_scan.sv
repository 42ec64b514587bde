// Tokenizer byte scan

module fxd_tokenizer_scan
  import fxd_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    beat_valid,
  input  logic [127:0]            beat_data,
  input  logic [4:0]              beat_bytes,
  input  logic [15:0]             beat_in_beat,
  input  logic [15:0]             beat_soh,
  input  logic [15:0]             beat_equals,
  input  logic                    beat_first,
  input  logic                    beat_last,
  input  logic                    beat_truncated,
  input  logic                    beat_has_slot,
  input  logic [5:0]              beat_slot,
  input  logic [15:0]             beat_message_number,
  input  logic [SESSION_BITS-1:0] beat_session,

  output logic                    valid_t1,
  output logic [127:0]            data_t1,
  output logic                    first_t1,
  output logic                    last_t1,
  output logic                    truncated_t1,
  output logic                    short_t1,
  output logic                    syntax_t1,
  output logic                    has_slot_t1,
  output logic [5:0]              slot_t1,
  output logic [15:0]             message_number_t1,
  output logic [SESSION_BITS-1:0] session_t1,
  output logic [16:0]             base_t1,
  output logic [15:0]             length_t1,
  output logic [7:0]              sum_t1,
  output logic [2:0]              fields_t1,
  output logic                    no_soh_t1,

  output logic [3:0]              syntax_error_t1,
  output logic [3:0]              tag_ok_t1,
  output logic [3:0][4:0]         value_length_t1,
  output logic [3:0][2:0]         tag_digits_t1,
  output logic [3:0][3:0]         soh_position_t1,
  output logic [3:0][3:0]         value_rotate_t1,
  output logic [3:0][4:0]         keep_t1,
  output logic [3:0][3:0]         tag_rotate_t1,
  output logic [3:0][2:0]         tag_count_t1,
  output logic [4:0]              carry_keep_t1,
  output logic                    tag_merge_t1,
  output logic                    tag_from_carry_t1,

  output logic [3:0]              trail_value_rotate_t1,
  output logic [4:0]              trail_keep_t1,
  output logic [3:0]              trail_tag_rotate_t1,
  output logic [2:0]              trail_tag_count_t1
);

  localparam int LONG_VALUE = 17;
  localparam int MANY_DIGITS = 6;

  function automatic logic [3:0] encode(input logic [15:0] hot);
    logic [3:0] position;
    position = 4'd0;
    for (int i = 0; i < 16; i++) begin
      position = position | ({4{hot[i]}} & 4'(i));
    end
    return position;
  endfunction

  function automatic logic [2:0] at_most_five(input logic [4:0] count);
    return count > 5'd5 ? 3'd5 : count[2:0];
  endfunction

  function automatic logic [2:0] at_most_six(input logic [5:0] count);
    return count > 6'(MANY_DIGITS) ? 3'(MANY_DIGITS) : count[2:0];
  endfunction

  function automatic logic [4:0] at_most_sixteen(input logic [4:0] length);
    return length > 5'd16 ? 5'd16 : length;
  endfunction

  // Classify the bytes, with SOH and '=' marked at P1
  logic [15:0] in_beat;
  logic [15:0] is_soh;
  logic [15:0] is_equals;
  logic [15:0] is_digit;

  assign in_beat = beat_in_beat;
  assign is_soh = beat_soh;
  assign is_equals = beat_equals;

  always_comb begin
    for (int i = 0; i < BEAT_BYTES; i++) begin
      is_digit[i] = beat_data[8*i +: 8] >= 8'h30 && beat_data[8*i +: 8] <= 8'h39;
    end
  end

  // Take the field carried from the previous beat
  logic       carry_value_q;
  logic [2:0] carry_digits_q;
  logic       carry_bad_q;
  logic [4:0] carry_length_q;
  logic       carry_value;
  logic [2:0] carry_digits;
  logic       carry_bad;
  logic [4:0] carry_length;

  assign carry_value = !beat_first && carry_value_q;
  assign carry_digits = beat_first ? 3'd0 : carry_digits_q;
  assign carry_bad = !beat_first && carry_bad_q;
  assign carry_length = beat_first ? 5'd0 : carry_length_q;

  // Find the value state before each byte with a parallel prefix. An SOH clears it and an '=' sets it.
  logic [15:0] state_set [5];
  logic [15:0] state_keep [5];
  logic [15:0] value_before;
  logic [15:0] separator;
  logic [15:0] tag_byte;
  logic [15:0] bad_byte;

  always_comb begin
    state_set[0] = is_equals;
    state_keep[0] = ~is_soh;
    for (int level = 0; level < 4; level++) begin
      state_set[level+1] = state_set[level] | (state_keep[level] & (state_set[level] << (1 << level)));
      state_keep[level+1] = state_keep[level] & ((state_keep[level] << (1 << level)) | 16'((1 << (1 << level)) - 1));
    end
  end

  assign value_before = (state_set[4] << 1) | (((state_keep[4] << 1) | 16'd1) & {16{carry_value}});
  assign separator = is_equals & ~value_before;
  assign tag_byte = in_beat & ~is_soh & ~is_equals & ~value_before;
  assign bad_byte = tag_byte & ~is_digit;

  // Count SOH bytes up to each byte in thermometer planes that saturate at four. Bit i of plane p is set
  // when bytes 0 to i hold at least p SOH bytes.
  logic [4:0][15:0] soh_plane [5];
  logic [15:0]      soh_before [5];

  // Add two SOH counts given as planes, saturating at four
  function automatic logic [4:0][15:0] add_planes(input logic [4:0][15:0] a, input logic [4:0][15:0] b);
    logic [4:0][15:0] sum;
    for (int m = 0; m <= 4; m++) begin
      sum[m] = 16'd0;
      for (int i = 0; i <= m; i++) begin
        sum[m] = sum[m] | (a[i] & b[m-i]);
      end
    end
    return sum;
  endfunction

  always_comb begin
    soh_plane[0] = {16'd0, 16'd0, 16'd0, is_soh, 16'hffff};
    for (int level = 0; level < 4; level++) begin
      logic [4:0][15:0] shifted;
      shifted[0] = 16'hffff;
      for (int p = 1; p <= 4; p++) begin
        shifted[p] = soh_plane[level][p] << (1 << level);
      end
      soh_plane[level+1] = add_planes(soh_plane[level], shifted);
    end
    soh_before[0] = 16'hffff;
    for (int p = 1; p <= 4; p++) begin
      soh_before[p] = soh_plane[4][p] << 1;
    end
  end

  // Mark the bytes of the first four fields
  logic [3:0][15:0] member;
  logic [15:0]      beyond_fourth;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      member[k] = soh_before[k] & ~soh_before[k+1];
    end
  end

  assign beyond_fourth = soh_before[4];

  // Locate each field's SOH and separator
  logic [3:0]       has_soh;
  logic [3:0]       has_separator;
  logic [3:0][3:0]  soh_position;
  logic [3:0][3:0]  separator_position;
  logic [3:0]       field_bad;
  logic             fifth_soh;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      has_soh[k] = |(is_soh & member[k]);
      has_separator[k] = |(separator & member[k]);
      soh_position[k] = encode(is_soh & member[k]);
      separator_position[k] = encode(separator & member[k]);
      field_bad[k] = |(bad_byte & member[k]);
    end
  end

  assign fifth_soh = |(is_soh & beyond_fourth);

  // Locate the field after the last SOH
  logic [15:0] after_last;
  logic [15:0] last_soh;
  logic        trail_has_separator;
  logic [3:0]  trail_separator_position;
  logic [3:0]  last_soh_position;
  logic        trail_bad;

  always_comb begin
    for (int i = 0; i < BEAT_BYTES; i++) begin
      after_last[i] = in_beat[i] && !(|(is_soh & (16'hffff << i)));
      last_soh[i] = is_soh[i] && !(|(is_soh & (16'hfffe << i)));
    end
  end

  assign trail_has_separator = |(separator & after_last);
  assign trail_separator_position = encode(separator & after_last);
  assign last_soh_position = encode(last_soh);
  assign trail_bad = |(bad_byte & after_last);

  // Merge the first field with the carry
  logic [4:0] end_zero;
  logic [4:0] tag_end_zero;
  logic [2:0] digits_zero;
  logic       bad_zero;
  logic       separator_zero;
  logic [4:0] new_value_zero;
  logic [5:0] length_sum_zero;
  logic [4:0] length_zero;
  logic [3:0] rotate_zero;

  assign end_zero = has_soh[0] ? 5'(soh_position[0]) : beat_bytes;
  assign tag_end_zero = carry_value ? 5'd0 : has_separator[0] ? 5'(separator_position[0]) : end_zero;
  assign digits_zero = at_most_six(6'(carry_digits) + 6'(tag_end_zero));
  assign bad_zero = carry_bad || field_bad[0];
  assign separator_zero = carry_value || has_separator[0];
  assign new_value_zero = carry_value ? end_zero
                        : has_separator[0] ? end_zero - 5'(separator_position[0]) - 5'd1
                        : 5'd0;
  assign length_sum_zero = 6'(carry_length) + 6'(new_value_zero);
  assign length_zero = length_sum_zero > 6'(LONG_VALUE) ? 5'(LONG_VALUE) : length_sum_zero[4:0];
  assign rotate_zero = carry_value ? 4'd0 - carry_length[3:0] : separator_position[0] + 4'd1;

  // Derive the field controls for T2
  logic [3:0]      syntax_error;
  logic [3:0]      tag_ok;
  logic [3:0][4:0] value_length;
  logic [3:0][2:0] tag_digits;
  logic [3:0][3:0] value_rotate;
  logic [3:0][4:0] keep;
  logic [3:0][3:0] tag_rotate;
  logic [3:0][2:0] tag_count;
  logic [3:0][4:0] tag_start;
  logic [3:0][4:0] tag_end;

  always_comb begin
    tag_start[0] = 5'd0;
    tag_end[0] = tag_end_zero;
    tag_digits[0] = digits_zero;
    value_length[0] = length_zero;
    value_rotate[0] = rotate_zero;
    tag_ok[0] = separator_zero && digits_zero != 3'd0 && digits_zero <= 3'd5 && !bad_zero;
    for (int k = 1; k < 4; k++) begin
      logic [4:0] count;
      tag_start[k] = 5'(soh_position[k-1]) + 5'd1;
      tag_end[k] = has_separator[k] ? 5'(separator_position[k]) : 5'(soh_position[k]);
      count = tag_end[k] - tag_start[k];
      tag_digits[k] = at_most_six(6'(count));
      value_length[k] = has_separator[k] ? 5'(soh_position[k]) - 5'(separator_position[k]) - 5'd1 : 5'd0;
      value_rotate[k] = separator_position[k] + 4'd1;
      tag_ok[k] = has_separator[k] && count != 5'd0 && count <= 5'd5 && !field_bad[k];
    end
    for (int k = 0; k < 4; k++) begin
      logic [4:0] ending;
      ending = tag_end[k];
      syntax_error[k] = !tag_ok[k] || value_length[k] == 5'd0;
      keep[k] = at_most_sixteen(value_length[k]);
      tag_rotate[k] = ending[3:0] - 4'd5;
      tag_count[k] = at_most_five(ending - tag_start[k]);
    end
  end

  // Measure the trailing field
  logic [4:0] trail_start;
  logic [4:0] trail_tag_end;
  logic [4:0] trail_count;
  logic [4:0] trail_length;

  assign trail_start = 5'(last_soh_position) + 5'd1;
  assign trail_tag_end = trail_has_separator ? 5'(trail_separator_position) : beat_bytes;
  assign trail_count = trail_tag_end - trail_start;
  assign trail_length = trail_has_separator ? beat_bytes - 5'(trail_separator_position) - 5'd1 : 5'd0;

  // Carry the open field into the next beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      carry_value_q <= 1'b0;
      carry_digits_q <= 3'd0;
      carry_bad_q <= 1'b0;
      carry_length_q <= 5'd0;
    end else if (beat_valid) begin
      if (has_soh[0]) begin
        carry_value_q <= trail_has_separator;
        carry_digits_q <= at_most_six(6'(trail_count));
        carry_bad_q <= trail_bad;
        carry_length_q <= trail_length;
      end else begin
        carry_value_q <= separator_zero;
        carry_digits_q <= digits_zero;
        carry_bad_q <= bad_zero;
        carry_length_q <= length_zero;
      end
    end
  end

  // Count message bytes
  logic [16:0] offset_q;
  logic [16:0] base;
  logic [17:0] offset_sum;
  logic [16:0] offset_next;

  assign base = beat_first ? 17'd0 : offset_q;
  assign offset_sum = 18'(base) + 18'(beat_bytes);
  assign offset_next = offset_sum[16:0] | {17{offset_sum[17]}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offset_q <= 17'd0;
    end else if (beat_valid) begin
      offset_q <= offset_next;
    end
  end

  // Sum the bytes of the beat
  logic [7:0] pair_sum [8];
  logic [7:0] quad_sum [4];
  logic [7:0] half_sum [2];
  logic [7:0] beat_sum;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      pair_sum[p] = (beat_data[16*p +: 8] & {8{in_beat[2*p]}}) + (beat_data[16*p+8 +: 8] & {8{in_beat[2*p+1]}});
    end
    for (int q = 0; q < 4; q++) begin
      quad_sum[q] = pair_sum[2*q] + pair_sum[2*q+1];
    end
    for (int h = 0; h < 2; h++) begin
      half_sum[h] = quad_sum[2*h] + quad_sum[2*h+1];
    end
  end

  assign beat_sum = half_sum[0] + half_sum[1];

  // Flag a fifth SOH, or a message that does not end on an SOH
  logic ends_on_soh;
  logic beat_syntax;

  assign ends_on_soh = |(is_soh & ~(in_beat >> 1));
  assign beat_syntax = fifth_soh || (beat_last && !beat_truncated && !ends_on_soh);

  // Register stage T1
  logic stage_clk;

  fxd_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (beat_valid),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_t1 <= 1'b0;
    end else begin
      valid_t1 <= beat_valid;
    end
  end

  always_ff @(posedge stage_clk) begin
    data_t1 <= beat_data;
    first_t1 <= beat_first;
    last_t1 <= beat_last;
    truncated_t1 <= beat_truncated;
    short_t1 <= beat_first && beat_last;
    syntax_t1 <= beat_syntax;
    has_slot_t1 <= beat_has_slot;
    slot_t1 <= beat_slot;
    message_number_t1 <= beat_message_number;
    session_t1 <= beat_session;
    base_t1 <= base;
    length_t1 <= offset_next[15:0];
    sum_t1 <= beat_sum;
    fields_t1 <= has_soh[3] ? 3'd4 : has_soh[2] ? 3'd3 : has_soh[1] ? 3'd2 : has_soh[0] ? 3'd1 : 3'd0;
    no_soh_t1 <= !has_soh[0];
    syntax_error_t1 <= syntax_error;
    tag_ok_t1 <= tag_ok;
    value_length_t1 <= value_length;
    tag_digits_t1 <= tag_digits;
    soh_position_t1 <= soh_position;
    value_rotate_t1 <= value_rotate;
    keep_t1 <= keep;
    tag_rotate_t1 <= tag_rotate;
    tag_count_t1 <= tag_count;
    carry_keep_t1 <= carry_value ? at_most_sixteen(carry_length) : 5'd0;
    tag_merge_t1 <= !carry_value && carry_digits != 3'd0;
    tag_from_carry_t1 <= carry_value;
    trail_value_rotate_t1 <= trail_separator_position + 4'd1;
    trail_keep_t1 <= trail_length;
    trail_tag_rotate_t1 <= trail_tag_end[3:0] - 4'd5;
    trail_tag_count_t1 <= at_most_five(trail_count);
  end

endmodule
