// Required and duplicate tag check

module fxd_required
  import fxd_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic            clk,
  input  logic            scan_en,

  input  beat_ctl_t       ctl_l3,
  input  lane_result_t    result_l3 [LANES],
  input  beat_ctl_t       ctl_g1,
  input  msg_type_entry_t msg_type_row,

  output logic [5:0]      reason_g2,
  output logic [7:0]      msg_class_g2
);

  logic [LANES-1:0]     top_level;
  logic [5:0]           lane_index [LANES];
  logic [LANES-1:0]     lane_unknown;
  logic [LANES-1:0]     lane_value;
  logic [MASK_BITS-1:0] beat_seen;
  logic                 beat_duplicate;
  logic                 beat_unknown;
  logic                 beat_value;

  logic                 g1_clk;
  logic [MASK_BITS-1:0] seen_beat_g1;
  logic                 duplicate_beat_g1;
  logic                 unknown_beat_g1;
  logic                 value_beat_g1;

  logic [MASK_BITS-1:0] prior_seen;
  logic [MASK_BITS-1:0] seen_next;
  logic                 duplicate_next;
  logic                 unknown_next;
  logic                 value_next;
  logic                 missing;
  logic                 type_invalid;
  logic [5:0]           reason_next;

  logic                 g2_clk;
  logic [MASK_BITS-1:0] seen_g2;
  logic                 duplicate_g2;
  logic                 unknown_g2;
  logic                 value_g2;

  // Mark the beat's top-level fields
  for (genvar k = 0; k < LANES; k++) begin : g_lane
    lane_result_t field;

    assign field = result_l3[k];
    assign top_level[k] = field.valid && field.hit && field.group == 6'd0 && field.index < 6'(MASK_BITS);
    assign lane_index[k] = field.index;
    assign lane_unknown[k] = field.valid && field.unknown_tag;
    assign lane_value[k] = field.valid && field.value_error;
  end

  always_comb begin
    beat_seen = '0;
    for (int k = 0; k < LANES; k++) begin
      if (top_level[k]) begin
        beat_seen[lane_index[k]] = 1'b1;
      end
    end
  end

  // Compare the beat's fields pairwise
  always_comb begin
    beat_duplicate = 1'b0;
    for (int k = 0; k < LANES; k++) begin
      for (int j = 0; j < LANES; j++) begin
        if (j < k && top_level[k] && top_level[j] && lane_index[k] == lane_index[j]) begin
          beat_duplicate = 1'b1;
        end
      end
    end
  end

  assign beat_unknown = |lane_unknown;
  assign beat_value = |lane_value;

  // G1 register
  fxd_clock_gate u_g1_gate (
    .clk         (clk),
    .enable      (ctl_l3.valid),
    .test_enable (scan_en),
    .gated_clk   (g1_clk)
  );

  always_ff @(posedge g1_clk) begin
    seen_beat_g1 <= beat_seen;
    duplicate_beat_g1 <= beat_duplicate;
    unknown_beat_g1 <= beat_unknown;
    value_beat_g1 <= beat_value;
  end

  // Merge the beat into the message's masks
  assign prior_seen = ctl_g1.first ? '0 : seen_g2;
  assign seen_next = prior_seen | seen_beat_g1;
  assign duplicate_next = (!ctl_g1.first && duplicate_g2) || duplicate_beat_g1 || |(prior_seen & seen_beat_g1);
  assign unknown_next = (!ctl_g1.first && unknown_g2) || unknown_beat_g1;
  assign value_next = (!ctl_g1.first && value_g2) || value_beat_g1;

  // Check the table row of the message type. The macro still holds the row read at this beat's L3, because only
  // staged messages read it and they end at least two cycles apart.
  assign missing = |(msg_type_row.required & ~seen_next);
  assign type_invalid = !(ctl_g1.msg_type_known && msg_type_row.valid);

  // Pick the lowest reason found here
  always_comb begin
    if (type_invalid) begin
      reason_next = REASON_MSG_TYPE;
    end else if (unknown_next) begin
      reason_next = REASON_UNKNOWN_TAG;
    end else if (value_next) begin
      reason_next = REASON_VALUE;
    end else if (duplicate_next) begin
      reason_next = REASON_DUPLICATE;
    end else if (missing) begin
      reason_next = REASON_MISSING;
    end else begin
      reason_next = REASON_NONE;
    end
  end

  // G2 register
  fxd_clock_gate u_g2_gate (
    .clk         (clk),
    .enable      (ctl_g1.valid),
    .test_enable (scan_en),
    .gated_clk   (g2_clk)
  );

  always_ff @(posedge g2_clk) begin
    seen_g2 <= seen_next;
    duplicate_g2 <= duplicate_next;
    unknown_g2 <= unknown_next;
    value_g2 <= value_next;
    reason_g2 <= reason_next;
    msg_class_g2 <= msg_type_row.msg_class;
  end

endmodule
