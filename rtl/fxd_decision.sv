// Message verdict and reject events

module fxd_decision
  import fxd_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  beat_ctl_t     ctl_l2,
  input  beat_ctl_t     ctl_l3,
  input  beat_ctl_t     ctl_g1,
  input  beat_ctl_t     ctl_g2,
  input  lane_result_t  result_l3 [LANES],

  input  logic          group_error,
  input  logic          check_failed,
  input  logic          check_pending,
  input  logic          resolve_valid,
  input  logic [5:0]    resolve_slot,
  input  logic          resolve_failed,

  output logic          msg_type_read,
  output logic [6:0]    msg_type_addr,
  input  logic [63:0]   msg_type_rdata,
  output logic [7:0]    msg_class_g2,

  output logic          mark_valid,
  output logic [5:0]    mark_slot,
  output logic          mark_accepted,
  output logic          settle_valid,
  output logic [5:0]    settle_slot,
  output logic          settle_accepted,

  output logic          event_valid,
  output reject_event_t event_e1,
  output logic          deferred_event_valid,
  output reject_event_t deferred_event,

  output logic [1:0]    accepted_pulse,
  output logic [1:0]    rejected_pulse
);

  // Every pending message holds a descriptor credit until its last check completes, so at most 32 wait
  localparam int PENDING_ENTRIES = 32;

  typedef struct packed {
    logic        rejected;
    logic [15:0] message_number;
    logic [9:0]  session;
    logic [6:0]  msg_type;
  } pending_entry_t;

  logic [5:0]     reason_g2;
  logic           done;
  logic [5:0]     reason;
  logic           rejected;
  logic           pending;
  logic           accept_now;
  logic           accept_later;
  logic           reject_later;

  pending_entry_t pending_entry;
  pending_entry_t pending_head;
  pending_entry_t pending_queue [PENDING_ENTRIES];
  logic [5:0]     pending_write;
  logic [5:0]     pending_read;

  // Read the table row on the last beat of a staged message
  assign msg_type_read = ctl_l2.valid && ctl_l2.last && ctl_l2.has_slot;
  assign msg_type_addr = ctl_l2.msg_type;

  fxd_required #(
    .LANES (LANES)
  ) u_required (
    .clk          (clk),
    .scan_en      (scan_en),
    .ctl_l3       (ctl_l3),
    .result_l3    (result_l3),
    .ctl_g1       (ctl_g1),
    .msg_type_row (msg_type_entry_t'(msg_type_rdata)),
    .reason_g2    (reason_g2),
    .msg_class_g2 (msg_class_g2)
  );

  // Take the lowest reason of the message
  always_comb begin
    if (ctl_g2.framing_reason != REASON_NONE) begin
      reason = ctl_g2.framing_reason;
    end else if (reason_g2 != REASON_NONE) begin
      reason = reason_g2;
    end else if (group_error) begin
      reason = REASON_GROUP;
    end else if (check_failed) begin
      reason = REASON_GROUP_CHECK;
    end else begin
      reason = REASON_NONE;
    end
  end

  // Decide at the message's last beat
  assign done = ctl_g2.valid && ctl_g2.last;
  assign rejected = reason != REASON_NONE;
  assign pending = check_pending && ctl_g2.has_slot;
  assign accept_now = done && !rejected && !pending;

  assign mark_valid = done && ctl_g2.has_slot && !pending;
  assign mark_slot = ctl_g2.slot;
  assign mark_accepted = !rejected;

  assign event_valid = done && rejected;
  assign event_e1.reserved = '0;
  assign event_e1.msg_type = ctl_g2.msg_type_known ? {1'b0, ctl_g2.msg_type} : 8'd0;
  assign event_e1.reason = reason;
  assign event_e1.session = ctl_g2.session;
  assign event_e1.message_number = ctl_g2.message_number;

  // Queue what a deferred verdict needs, in message order
  assign pending_entry.rejected = rejected;
  assign pending_entry.message_number = ctl_g2.message_number;
  assign pending_entry.session = ctl_g2.session;
  assign pending_entry.msg_type = ctl_g2.msg_type;

  for (genvar i = 0; i < PENDING_ENTRIES; i++) begin : g_pending
    logic           entry_clk;
    pending_entry_t entry;

    fxd_clock_gate u_gate (
      .clk         (clk),
      .enable      (done && pending && pending_write[4:0] == 5'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= pending_entry;
    end

    assign pending_queue[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_write <= '0;
      pending_read <= '0;
    end else begin
      if (done && pending) begin
        pending_write <= pending_write + 6'd1;
      end
      if (resolve_valid) begin
        pending_read <= pending_read + 6'd1;
      end
    end
  end

  // Settle a pending slot when its checks complete
  assign pending_head = pending_queue[pending_read[4:0]];
  assign accept_later = resolve_valid && !pending_head.rejected && !resolve_failed;
  assign reject_later = resolve_valid && !pending_head.rejected && resolve_failed;

  assign settle_valid = resolve_valid;
  assign settle_slot = resolve_slot;
  assign settle_accepted = !pending_head.rejected && !resolve_failed;

  assign deferred_event_valid = reject_later;
  assign deferred_event.reserved = '0;
  assign deferred_event.msg_type = {1'b0, pending_head.msg_type};
  assign deferred_event.reason = REASON_GROUP_CHECK;
  assign deferred_event.session = pending_head.session;
  assign deferred_event.message_number = pending_head.message_number;

  // Count outcomes for the register unit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted_pulse <= '0;
      rejected_pulse <= '0;
    end else begin
      accepted_pulse <= 2'(accept_now) + 2'(accept_later);
      rejected_pulse <= 2'(event_valid) + 2'(reject_later);
    end
  end

  // Check the pending queue against the group engine's resolutions
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(resolve_valid && pending_read == pending_write))
        else $error("resolution without a pending message");
      assert (!(done && pending && !resolve_valid && pending_write - pending_read == 6'(PENDING_ENTRIES)))
        else $error("pending queue overflow");
    end
  end

endmodule
