// Tokenizer field split and alignment

module fxd_tokenizer_align
  import fxd_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    valid_t1,
  input  logic [127:0]            data_t1,
  input  logic                    first_t1,
  input  logic                    last_t1,
  input  logic                    truncated_t1,
  input  logic                    short_t1,
  input  logic                    syntax_t1,
  input  logic                    has_slot_t1,
  input  logic [5:0]              slot_t1,
  input  logic [15:0]             message_number_t1,
  input  logic [SESSION_BITS-1:0] session_t1,
  input  logic [16:0]             base_t1,
  input  logic [15:0]             length_t1,
  input  logic [7:0]              sum_t1,
  input  logic [2:0]              fields_t1,
  input  logic                    no_soh_t1,

  input  logic [3:0]              syntax_error_t1,
  input  logic [3:0]              tag_ok_t1,
  input  logic [3:0][4:0]         value_length_t1,
  input  logic [3:0][2:0]         tag_digits_t1,
  input  logic [3:0][3:0]         soh_position_t1,
  input  logic [3:0][3:0]         value_rotate_t1,
  input  logic [3:0][4:0]         keep_t1,
  input  logic [3:0][3:0]         tag_rotate_t1,
  input  logic [3:0][2:0]         tag_count_t1,
  input  logic [4:0]              carry_keep_t1,
  input  logic                    tag_merge_t1,
  input  logic                    tag_from_carry_t1,

  input  logic [3:0]              trail_value_rotate_t1,
  input  logic [4:0]              trail_keep_t1,
  input  logic [3:0]              trail_tag_rotate_t1,
  input  logic [2:0]              trail_tag_count_t1,

  output beat_ctl_t               ctl_t2,
  output field_t                  fields_t2 [LANES],
  output logic [LANES-1:0][3:0]   soh_position_t2,
  output logic [LANES-1:0][2:0]   tag_digits_t2,
  output logic [16:0]             base_t2,
  output logic [7:0]              sum_t2,
  output logic                    idle
);

  // Split a beat that ends four fields over two cycles when there are three lanes
  logic second_q;
  logic split;
  logic active;
  logic message_start;

  assign active = valid_t1 || second_q;
  assign message_start = valid_t1 && first_t1;

  if (LANES == 3) begin : g_split
    assign split = valid_t1 && fields_t1 == 3'd4;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        second_q <= 1'b0;
      end else begin
        second_q <= split;
      end
    end
  end else begin : g_no_split
    assign split = 1'b0;
    assign second_q = 1'b0;
  end

  // Give each lane its field of the beat
  logic [LANES-1:0]      present;
  logic [LANES-1:0][1:0] source;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      source[k] = 2'(k);
      present[k] = valid_t1 && 3'(k) < fields_t1;
    end
    source[0] = {second_q, second_q};
    present[0] = present[0] || second_q;
  end

  // Hold the carried field
  logic [127:0] carry_value_q;
  logic [19:0]  carry_tag_q;

  // Align each lane's field
  logic [LANES-1:0][127:0] lane_value;
  logic [LANES-1:0][19:0]  lane_tag;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    if (k == 0) begin : g_carry
      fxd_tokenizer_field u_field (
        .data           (data_t1),
        .carry_value    (carry_value_q),
        .carry_tag      (carry_tag_q),
        .value_rotate   (value_rotate_t1[source[k]]),
        .carry_keep     (carry_keep_t1 & {5{!second_q}}),
        .keep           (keep_t1[source[k]]),
        .tag_rotate     (tag_rotate_t1[source[k]]),
        .tag_count      (tag_count_t1[source[k]]),
        .tag_merge      (tag_merge_t1 && !second_q),
        .tag_from_carry (tag_from_carry_t1 && !second_q),
        .value          (lane_value[k]),
        .tag_bcd        (lane_tag[k])
      );
    end else begin : g_fresh
      fxd_tokenizer_field u_field (
        .data           (data_t1),
        .carry_value    (128'd0),
        .carry_tag      (20'd0),
        .value_rotate   (value_rotate_t1[k]),
        .carry_keep     (5'd0),
        .keep           (keep_t1[k]),
        .tag_rotate     (tag_rotate_t1[k]),
        .tag_count      (tag_count_t1[k]),
        .tag_merge      (1'b0),
        .tag_from_carry (1'b0),
        .value          (lane_value[k]),
        .tag_bcd        (lane_tag[k])
      );
    end
  end

  // Align the trailing field for the carry
  logic [127:0] trail_value;
  logic [19:0]  trail_tag;

  fxd_tokenizer_field u_trail (
    .data           (data_t1),
    .carry_value    (128'd0),
    .carry_tag      (20'd0),
    .value_rotate   (trail_value_rotate_t1),
    .carry_keep     (5'd0),
    .keep           (trail_keep_t1),
    .tag_rotate     (trail_tag_rotate_t1),
    .tag_count      (trail_tag_count_t1),
    .tag_merge      (1'b0),
    .tag_from_carry (1'b0),
    .value          (trail_value),
    .tag_bcd        (trail_tag)
  );

  // Extend the carried field through a beat with no SOH, else carry the field after the last SOH
  logic carry_clk;

  fxd_clock_gate u_carry_gate (
    .clk         (clk),
    .enable      (valid_t1),
    .test_enable (scan_en),
    .gated_clk   (carry_clk)
  );

  always_ff @(posedge carry_clk) begin
    carry_value_q <= no_soh_t1 ? lane_value[0] : trail_value;
    carry_tag_q <= no_soh_t1 ? lane_tag[0] : trail_tag;
  end

  // Forward the MsgType to later lanes and beats. The first field 35 of the message decides it.
  logic                   type_seen_q;
  logic                   type_known_q;
  logic [6:0]             type_q;
  logic [LANES-1:0]       type_field;
  logic [LANES-1:0]       type_decoded;
  logic                   type_seen_after;
  logic                   type_known_after;
  logic [6:0]             type_after;
  logic [LANES-1:0][6:0]  lane_msg_type;

  always_comb begin
    logic       seen;
    logic       known;
    logic [6:0] kind;
    seen = !message_start && type_seen_q;
    known = !message_start && type_known_q;
    kind = type_q;
    for (int k = 0; k < LANES; k++) begin
      logic [127:0] bytes;
      bytes = lane_value[k];
      type_field[k] = present[k] && tag_ok_t1[source[k]] && lane_tag[k] == 20'h00035;
      type_decoded[k] = value_length_t1[source[k]] == 5'd1 && !bytes[7];
      lane_msg_type[k] = known ? kind : 7'd0;
      if (!seen && type_field[k]) begin
        seen = 1'b1;
        known = type_decoded[k];
        kind = bytes[6:0];
      end
    end
    type_seen_after = seen;
    type_known_after = known;
    type_after = kind;
  end

  // Collect the syntax errors of the message
  logic syntax_q;
  logic syntax_run;

  assign syntax_run = (!message_start && syntax_q) || syntax_t1 || |(present & syntax_error_lanes());

  function automatic logic [LANES-1:0] syntax_error_lanes();
    logic [LANES-1:0] errors;
    for (int k = 0; k < LANES; k++) begin
      errors[k] = syntax_error_t1[source[k]];
    end
    return errors;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      type_seen_q <= 1'b0;
      type_known_q <= 1'b0;
      type_q <= 7'd0;
      syntax_q <= 1'b0;
    end else if (active) begin
      type_seen_q <= type_seen_after;
      type_known_q <= type_known_after;
      type_q <= type_after;
      syntax_q <= syntax_run;
    end
  end

  // Sum the message bytes through this beat
  always_ff @(posedge clk) begin
    if (valid_t1) begin
      sum_t2 <= (first_t1 ? 8'd0 : sum_t2) + sum_t1;
    end
  end

  // Register stage T2
  logic       control_clk;
  logic [5:0] reason;

  always_comb begin
    if (truncated_t1) begin
      reason = REASON_TRUNCATED;
    end else if (short_t1) begin
      reason = REASON_SHORT;
    end else if (syntax_run) begin
      reason = REASON_SYNTAX;
    end else begin
      reason = REASON_NONE;
    end
  end

  fxd_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (active),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  logic                         valid_q;
  beat_ctl_t                    control_next;
  logic [$bits(beat_ctl_t)-2:0] control_q;

  always_comb begin
    control_next.valid = 1'b1;
    control_next.first = message_start;
    control_next.last = last_t1 && !split;
    control_next.has_slot = has_slot_t1;
    control_next.slot = slot_t1;
    control_next.message_number = message_number_t1;
    control_next.session = session_t1;
    control_next.length = length_t1;
    control_next.msg_type = type_known_after ? type_after : 7'd0;
    control_next.msg_type_known = type_known_after;
    control_next.framing_reason = reason;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= active;
    end
  end

  // Keep the valid bit, which leads both structures, apart with a reset
  always_ff @(posedge control_clk) begin
    control_q <= control_next[$bits(beat_ctl_t)-2:0];
    base_t2 <= base_t1;
  end

  assign ctl_t2 = {valid_q, control_q};

  for (genvar k = 0; k < LANES; k++) begin : g_output
    logic                      field_clk;
    logic                      field_valid_q;
    field_t                    field_next;
    logic [$bits(field_t)-2:0] field_q;
    logic [3:0]                soh_position_q;
    logic [2:0]                tag_digits_q;

    fxd_clock_gate u_field_gate (
      .clk         (clk),
      .enable      (present[k]),
      .test_enable (scan_en),
      .gated_clk   (field_clk)
    );

    always_comb begin
      field_next.valid = 1'b1;
      field_next.syntax_error = syntax_error_t1[source[k]];
      field_next.tag_bcd = lane_tag[k];
      field_next.value = lane_value[k];
      field_next.value_length = value_length_t1[source[k]];
      field_next.msg_type = lane_msg_type[k];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        field_valid_q <= 1'b0;
      end else begin
        field_valid_q <= present[k];
      end
    end

    always_ff @(posedge field_clk) begin
      field_q <= field_next[$bits(field_t)-2:0];
      soh_position_q <= soh_position_t1[source[k]];
      tag_digits_q <= tag_digits_t1[source[k]];
    end

    assign fields_t2[k] = {field_valid_q, field_q};
    assign soh_position_t2[k] = soh_position_q;
    assign tag_digits_t2[k] = tag_digits_q;
  end

  assign idle = !valid_t1 && !second_q;

endmodule
