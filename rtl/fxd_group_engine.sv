// Group engine

module fxd_group_engine
  import fxd_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  beat_ctl_t    ctl_l3,
  input  lane_result_t result_l3 [LANES],
  input  beat_ctl_t    ctl_g1,
  output logic         desc_read,
  output logic [5:0]   desc_addr,
  input  logic [255:0] desc_rdata,
  output logic         group_error,
  output logic         check_failed,
  output logic         check_pending,
  output logic         resolve_valid,
  output logic [5:0]   resolve_slot,
  output logic         resolve_failed,
  output logic [2:0]   descriptor_return,
  output logic         idle
);

  // G1: classify the beat's fields. The lane clears group and opens on a miss and on framing fields, so a
  // valid field with group 0 is a top-level field and one with opens not 0 is exactly a credit-holding count tag.
  logic [LANES-1:0] member_l3;
  logic [LANES-1:0] top_l3;
  logic [LANES-1:0] count_tag_l3;

  for (genvar k = 0; k < LANES; k++) begin : g_classify
    assign member_l3[k] = result_l3[k].valid && result_l3[k].group != 6'd0;
    assign top_l3[k] = result_l3[k].valid && result_l3[k].group == 6'd0;
    assign count_tag_l3[k] = result_l3[k].valid && result_l3[k].opens != 6'd0;
  end

  // Compare the beat's fields with each other
  logic [LANES-1:0][LANES-1:0] same_open_l3;
  logic [LANES-1:0][LANES-1:0] same_index_l3;

  always_comb begin
    same_open_l3 = '0;
    same_index_l3 = '0;
    for (int k = 1; k < LANES; k++) begin
      for (int j = 0; j < k; j++) begin
        same_open_l3[k][j] = result_l3[k].group == result_l3[j].opens;
        same_index_l3[k][j] = result_l3[k].index == result_l3[j].index && result_l3[k].index < 6'(MASK_BITS);
      end
    end
  end

  // Walk the levels that the beat's own count tags open. A member that matches none of them falls through to
  // the stack, which G2 resolves. Pushes are assumed here; G2 drops those that find no room.
  logic [LANES-1:0]            alive;
  logic [LANES-1:0]            candidates;
  logic [LANES-1:0]            surviving;
  logic [LANES-1:0]            falls_l3;
  logic [LANES-1:0][LANES-1:0] local_target_l3;
  logic [LANES-1:0][2:0]       local_depth_l3;
  logic [LANES-1:0]            local_closed_l3;
  logic [LANES-1:0]            local_alive_l3;
  int                          depth;

  always_comb begin
    alive = '0;
    falls_l3 = '0;
    local_target_l3 = '0;
    local_depth_l3 = '0;
    local_closed_l3 = '0;
    for (int k = 0; k < LANES; k++) begin
      candidates = alive & same_open_l3[k];
      for (int j = 0; j < LANES; j++) begin
        surviving[j] = !member_l3[k] && !top_l3[k];
        for (int m = j; m < LANES; m++) begin
          surviving[j] = surviving[j] || (member_l3[k] && candidates[m]);
        end
      end
      for (int j = 0; j < k; j++) begin
        local_target_l3[k][j] = member_l3[k] && candidates[j] && (candidates >> (j + 1)) == '0;
      end
      falls_l3[k] = member_l3[k] && candidates == '0;
      local_closed_l3 = local_closed_l3 | (alive & ~surviving);
      alive = alive & surviving;

      // Count the beat's own levels left under this field
      depth = 0;
      for (int j = 0; j < LANES; j++) begin
        depth = depth + int'(alive[j]);
      end
      local_depth_l3[k] = {depth > 2, depth > 1, depth > 0};

      alive[k] = count_tag_l3[k];
    end
    local_alive_l3 = alive;
  end

  // G1 control register
  logic [LANES-1:0] top_g1;
  logic [LANES-1:0] count_tag_g1;
  logic [LANES-1:0] falls_g1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      top_g1 <= '0;
      count_tag_g1 <= '0;
      falls_g1 <= '0;
    end else begin
      top_g1 <= top_l3;
      count_tag_g1 <= count_tag_l3;
      falls_g1 <= falls_l3;
    end
  end

  // G1 field register, one gate per lane
  logic [LANES-1:0][5:0] group_g1;
  logic [LANES-1:0][5:0] opens_g1;
  logic [LANES-1:0][7:0] count_g1;
  logic [LANES-1:0]      delimiter_g1;
  logic [LANES-1:0][5:0] index_g1;

  for (genvar k = 0; k < LANES; k++) begin : g_field
    logic       clk_field;
    logic [5:0] group;
    logic [5:0] opens;
    logic [7:0] count;
    logic       delimiter;
    logic [5:0] index;

    fxd_clock_gate u_gate (
      .clk         (clk),
      .enable      (result_l3[k].valid),
      .test_enable (scan_en),
      .gated_clk   (clk_field)
    );

    always_ff @(posedge clk_field) begin
      group <= result_l3[k].group;
      opens <= result_l3[k].opens;
      count <= result_l3[k].count;
      delimiter <= result_l3[k].delimiter;
      index <= result_l3[k].index;
    end

    assign group_g1[k] = group;
    assign opens_g1[k] = opens;
    assign count_g1[k] = count;
    assign delimiter_g1[k] = delimiter;
    assign index_g1[k] = index;
  end

  // G1 beat register
  logic                        clk_beat;
  logic [LANES-1:0][LANES-1:0] same_index_g1;
  logic [LANES-1:0][LANES-1:0] local_target_g1;
  logic [LANES-1:0][2:0]       local_depth_g1;
  logic [LANES-1:0]            local_closed_g1;
  logic [LANES-1:0]            local_alive_g1;

  fxd_clock_gate u_gate_beat (
    .clk         (clk),
    .enable      (ctl_l3.valid),
    .test_enable (scan_en),
    .gated_clk   (clk_beat)
  );

  always_ff @(posedge clk_beat) begin
    same_index_g1 <= same_index_l3;
    local_target_g1 <= local_target_l3;
    local_depth_g1 <= local_depth_l3;
    local_closed_g1 <= local_closed_l3;
    local_alive_g1 <= local_alive_l3;
  end

  // G2: the stack loop
  logic [LANES+2:0]       close_valid;
  logic [LANES+2:0][5:0]  close_group;
  logic [LANES+2:0][5:0]  close_parent;
  logic [LANES+2:0][7:0]  close_count;
  logic [LANES+2:0][47:0] close_mask;
  logic [LANES-1:0]       unopened;

  fxd_group_stack #(
    .LANES (LANES)
  ) u_stack (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .beat_valid   (ctl_g1.valid),
    .beat_first   (ctl_g1.first),
    .beat_last    (ctl_g1.last),
    .top          (top_g1),
    .count_tag    (count_tag_g1),
    .falls        (falls_g1),
    .group        (group_g1),
    .opens        (opens_g1),
    .count        (count_g1),
    .delimiter    (delimiter_g1),
    .index        (index_g1),
    .same_index   (same_index_g1),
    .local_target (local_target_g1),
    .local_depth  (local_depth_g1),
    .local_closed (local_closed_g1),
    .local_alive  (local_alive_g1),
    .close_valid  (close_valid),
    .close_group  (close_group),
    .close_parent (close_parent),
    .close_count  (close_count),
    .close_mask   (close_mask),
    .unopened     (unopened),
    .group_error  (group_error)
  );

  // Contexts and deferred checks
  fxd_group_contexts #(
    .LANES (LANES)
  ) u_contexts (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .beat_valid        (ctl_g1.valid),
    .beat_first        (ctl_g1.first),
    .beat_last         (ctl_g1.last),
    .beat_slot         (ctl_g1.slot),
    .beat_has_slot     (ctl_g1.has_slot),
    .close_valid       (close_valid),
    .close_group       (close_group),
    .close_parent      (close_parent),
    .close_count       (close_count),
    .close_mask        (close_mask),
    .unopened          (unopened),
    .desc_read         (desc_read),
    .desc_addr         (desc_addr),
    .desc_rdata        (desc_rdata),
    .check_failed      (check_failed),
    .check_pending     (check_pending),
    .resolve_valid     (resolve_valid),
    .resolve_slot      (resolve_slot),
    .resolve_failed    (resolve_failed),
    .descriptor_return (descriptor_return),
    .idle              (idle)
  );

endmodule
