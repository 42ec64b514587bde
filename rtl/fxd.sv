// Funen-FXD top

module fxd
  import fxd_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                   clk_core,
  input  logic                   clk_csr,
  input  logic                   rst_core_n,
  input  logic                   rst_csr_n,

  input  logic [127:0]           rx_data,
  input  logic [3:0]             rx_empty,
  input  logic                   rx_start,
  input  logic                   rx_end,
  input  logic [9:0]             rx_session,
  input  logic                   rx_valid,
  output logic                   rx_ready,

  output logic [255:0]           rec_data,
  output logic                   rec_last,
  output logic                   rec_valid,
  input  logic                   rec_ready,

  output logic [47:0]            rej_event,
  output logic                   rej_valid,
  input  logic                   rej_ready,

  input  logic                   csr_req,
  input  logic                   csr_we,
  input  logic [15:0]            csr_addr,
  input  logic [31:0]            csr_wdata,
  output logic                   csr_ack,
  output logic [31:0]            csr_rdata,

  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // Resets
  logic core_rst_n;
  logic csr_rst_n;
  logic csr_rst_core_n;
  logic config_rst_n;

  fxd_resets u_resets (
    .clk_core       (clk_core),
    .clk_csr        (clk_csr),
    .rst_core_n     (rst_core_n),
    .rst_csr_n      (rst_csr_n),
    .core_rst_n     (core_rst_n),
    .csr_rst_n      (csr_rst_n),
    .csr_rst_core_n (csr_rst_core_n),
    .config_rst_n   (config_rst_n)
  );

  // Register port
  logic                  req;
  logic                  req_we;
  logic [15:0]           req_addr;
  logic [31:0]           req_wdata;
  logic                  ack;
  logic [31:0]           ack_rdata;
  logic                  quiesce;
  logic [31:0]           seed;
  logic [511:0]          displacement;
  table_access_t         dictionary_access;
  table_access_t         descriptor_access;
  table_access_t         msg_type_access;
  logic [LANES-1:0][127:0] dictionary_rdata;
  logic [255:0]          descriptor_rdata;
  logic [63:0]           msg_type_rdata;

  fxd_csr_front u_csr_front (
    .clk       (clk_csr),
    .rst_n     (csr_rst_n),
    .csr_req   (csr_req),
    .csr_we    (csr_we),
    .csr_addr  (csr_addr),
    .csr_wdata (csr_wdata),
    .csr_ack   (csr_ack),
    .csr_rdata (csr_rdata),
    .req       (req),
    .req_we    (req_we),
    .req_addr  (req_addr),
    .req_wdata (req_wdata),
    .ack       (ack),
    .ack_rdata (ack_rdata)
  );

  // Status inputs of the register unit
  logic [1:0]            accepted_pulse;
  logic [1:0]            rejected_pulse;
  logic                  discard_pulse;
  logic [6:0]            free_slots;
  logic [4:0]            free_rejects;
  logic [5:0]            free_descriptors;
  logic                  ingress_idle;
  logic                  pipe_idle;
  logic                  group_idle;

  fxd_csr_core #(
    .LANES (LANES)
  ) u_csr_core (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .csr_rst_core_n    (csr_rst_core_n),
    .config_rst_n      (config_rst_n),
    .scan_en           (scan_en),
    .req               (req),
    .req_we            (req_we),
    .req_addr          (req_addr),
    .req_wdata         (req_wdata),
    .ack               (ack),
    .ack_rdata         (ack_rdata),
    .accepted_pulse    (accepted_pulse),
    .rejected_pulse    (rejected_pulse),
    .discard_pulse     (discard_pulse),
    .free_slots        (free_slots),
    .free_rejects      (free_rejects),
    .free_descriptors  (free_descriptors),
    .ingress_idle      (ingress_idle),
    .pipe_idle         (pipe_idle),
    .group_idle        (group_idle),
    .dictionary_access (dictionary_access),
    .dictionary_rdata  (dictionary_rdata),
    .descriptor_access (descriptor_access),
    .descriptor_rdata  (descriptor_rdata),
    .msg_type_access   (msg_type_access),
    .msg_type_rdata    (msg_type_rdata),
    .quiesce           (quiesce),
    .seed              (seed),
    .displacement      (displacement)
  );

  // Ingress
  logic                  slot_free;
  logic [1:0]            reject_return;
  logic [LANES-1:0]      descriptor_return_lane;
  logic [2:0]            descriptor_return_group;
  logic                  beat_valid_p1;
  logic [127:0]          beat_data_p1;
  logic [4:0]            beat_bytes_p1;
  logic [15:0]           beat_in_beat_p1;
  logic [15:0]           beat_soh_p1;
  logic [15:0]           beat_equals_p1;
  logic                  beat_first_p1;
  logic                  beat_last_p1;
  logic                  beat_truncated_p1;
  logic                  beat_has_slot_p1;
  logic [5:0]            beat_slot_p1;
  logic [15:0]           beat_message_number_p1;
  logic [SESSION_BITS-1:0] beat_session_p1;

  fxd_ingress #(
    .LANES (LANES)
  ) u_ingress (
    .clk                     (clk_core),
    .rst_n                   (core_rst_n),
    .scan_en                 (scan_en),
    .rx_data                 (rx_data),
    .rx_empty                (rx_empty),
    .rx_start                (rx_start),
    .rx_end                  (rx_end),
    .rx_session              (rx_session),
    .rx_valid                (rx_valid),
    .rx_ready                (rx_ready),
    .quiesce                 (quiesce),
    .slot_free               (slot_free),
    .reject_return           (reject_return),
    .descriptor_return_lane  (descriptor_return_lane),
    .descriptor_return_group (descriptor_return_group),
    .beat_valid_p1           (beat_valid_p1),
    .beat_data_p1            (beat_data_p1),
    .beat_bytes_p1           (beat_bytes_p1),
    .beat_in_beat_p1         (beat_in_beat_p1),
    .beat_soh_p1             (beat_soh_p1),
    .beat_equals_p1          (beat_equals_p1),
    .beat_first_p1           (beat_first_p1),
    .beat_last_p1            (beat_last_p1),
    .beat_truncated_p1       (beat_truncated_p1),
    .beat_has_slot_p1        (beat_has_slot_p1),
    .beat_slot_p1            (beat_slot_p1),
    .beat_message_number_p1  (beat_message_number_p1),
    .beat_session_p1         (beat_session_p1),
    .free_slots              (free_slots),
    .free_rejects            (free_rejects),
    .free_descriptors        (free_descriptors),
    .discard_pulse           (discard_pulse),
    .idle                    (ingress_idle)
  );

  // Tokenizer and control pipe
  beat_ctl_t             ctl_t2;
  field_t                fields_t2 [LANES];
  reason_e               framing_reason_l1;
  logic                  tokenizer_idle;
  beat_ctl_t             ctl_l1;
  beat_ctl_t             ctl_l2;
  beat_ctl_t             ctl_l3;
  beat_ctl_t             ctl_g1;
  beat_ctl_t             ctl_g2;
  beat_ctl_t             ctl_e1;
  beat_ctl_t             ctl_w2;

  fxd_tokenizer #(
    .LANES (LANES)
  ) u_tokenizer (
    .clk                    (clk_core),
    .rst_n                  (core_rst_n),
    .scan_en                (scan_en),
    .beat_valid_p1          (beat_valid_p1),
    .beat_data_p1           (beat_data_p1),
    .beat_bytes_p1          (beat_bytes_p1),
    .beat_in_beat_p1        (beat_in_beat_p1),
    .beat_soh_p1            (beat_soh_p1),
    .beat_equals_p1         (beat_equals_p1),
    .beat_first_p1          (beat_first_p1),
    .beat_last_p1           (beat_last_p1),
    .beat_truncated_p1      (beat_truncated_p1),
    .beat_has_slot_p1       (beat_has_slot_p1),
    .beat_slot_p1           (beat_slot_p1),
    .beat_message_number_p1 (beat_message_number_p1),
    .beat_session_p1        (beat_session_p1),
    .ctl_t2                 (ctl_t2),
    .fields_t2              (fields_t2),
    .framing_reason_l1      (framing_reason_l1),
    .idle                   (tokenizer_idle)
  );

  fxd_control_pipe u_control_pipe (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .ctl_t2            (ctl_t2),
    .framing_reason_l1 (framing_reason_l1),
    .tokenizer_idle    (tokenizer_idle),
    .ctl_l1            (ctl_l1),
    .ctl_l2            (ctl_l2),
    .ctl_l3            (ctl_l3),
    .ctl_g1            (ctl_g1),
    .ctl_g2            (ctl_g2),
    .ctl_e1            (ctl_e1),
    .ctl_w2            (ctl_w2),
    .idle              (pipe_idle)
  );

  // Field lanes, each with its own dictionary copy
  lane_result_t          result_l3 [LANES];
  lane_data_t            data_g1 [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic         dict_read;
    logic [7:0]   dict_addr;
    logic [127:0] dict_rdata;

    fxd_lane u_lane (
      .clk               (clk_core),
      .rst_n             (core_rst_n),
      .scan_en           (scan_en),
      .field_t2          (fields_t2[lane]),
      .seed              (seed),
      .displacement      (displacement),
      .dict_rdata        (dict_rdata),
      .dict_read         (dict_read),
      .dict_addr         (dict_addr),
      .result_l3         (result_l3[lane]),
      .data_g1           (data_g1[lane]),
      .descriptor_return (descriptor_return_lane[lane])
    );

    fxd_dictionary_ram u_dictionary (
      .clk     (clk_core),
      .scan_en (scan_en),
      .read    (dict_read),
      .addr    (dict_addr),
      .access  (dictionary_access),
      .rdata   (dict_rdata)
    );

    assign dictionary_rdata[lane] = dict_rdata;
  end

  // Group engine and descriptor table
  logic                  desc_read;
  logic [5:0]            desc_addr;
  logic                  group_error;
  logic                  check_failed;
  logic                  check_pending;
  logic                  resolve_valid;
  logic [5:0]            resolve_slot;
  logic                  resolve_failed;

  fxd_group_engine #(
    .LANES (LANES)
  ) u_group_engine (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .ctl_l3            (ctl_l3),
    .result_l3         (result_l3),
    .ctl_g1            (ctl_g1),
    .desc_read         (desc_read),
    .desc_addr         (desc_addr),
    .desc_rdata        (descriptor_rdata),
    .group_error       (group_error),
    .check_failed      (check_failed),
    .check_pending     (check_pending),
    .resolve_valid     (resolve_valid),
    .resolve_slot      (resolve_slot),
    .resolve_failed    (resolve_failed),
    .descriptor_return (descriptor_return_group),
    .idle              (group_idle)
  );

  fxd_descriptor_ram u_descriptor (
    .clk     (clk_core),
    .scan_en (scan_en),
    .read    (desc_read),
    .addr    (desc_addr),
    .access  (descriptor_access),
    .rdata   (descriptor_rdata)
  );

  // Decision and message-type table
  logic                  msg_type_read;
  logic [6:0]            msg_type_addr;
  logic [7:0]            msg_class_g2;
  logic                  mark_valid;
  logic [5:0]            mark_slot;
  logic                  mark_accepted;
  logic                  settle_valid;
  logic [5:0]            settle_slot;
  logic                  settle_accepted;
  logic                  event_valid;
  reject_event_t         event_e1;
  logic                  deferred_event_valid;
  reject_event_t         deferred_event;

  fxd_decision #(
    .LANES (LANES)
  ) u_decision (
    .clk                  (clk_core),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .ctl_l2               (ctl_l2),
    .ctl_l3               (ctl_l3),
    .ctl_g1               (ctl_g1),
    .ctl_g2               (ctl_g2),
    .result_l3            (result_l3),
    .group_error          (group_error),
    .check_failed         (check_failed),
    .check_pending        (check_pending),
    .resolve_valid        (resolve_valid),
    .resolve_slot         (resolve_slot),
    .resolve_failed       (resolve_failed),
    .msg_type_read        (msg_type_read),
    .msg_type_addr        (msg_type_addr),
    .msg_type_rdata       (msg_type_rdata),
    .msg_class_g2         (msg_class_g2),
    .mark_valid           (mark_valid),
    .mark_slot            (mark_slot),
    .mark_accepted        (mark_accepted),
    .settle_valid         (settle_valid),
    .settle_slot          (settle_slot),
    .settle_accepted      (settle_accepted),
    .event_valid          (event_valid),
    .event_e1             (event_e1),
    .deferred_event_valid (deferred_event_valid),
    .deferred_event       (deferred_event),
    .accepted_pulse       (accepted_pulse),
    .rejected_pulse       (rejected_pulse)
  );

  fxd_msg_type_table u_msg_type_table (
    .clk     (clk_core),
    .scan_en (scan_en),
    .read    (msg_type_read),
    .addr    (msg_type_addr),
    .access  (msg_type_access),
    .rdata   (msg_type_rdata)
  );

  // Record builder and staging banks
  logic                  bank_write;
  logic [6:0]            bank_waddr;
  logic [255:0]          bank_wdata;
  logic                  bank_read;
  logic [6:0]            bank_raddr;
  logic [255:0]          bank_rdata;

  fxd_record_builder #(
    .LANES (LANES)
  ) u_record_builder (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .ctl_g1       (ctl_g1),
    .ctl_g2       (ctl_g2),
    .ctl_e1       (ctl_e1),
    .data_g1      (data_g1),
    .msg_class_g2 (msg_class_g2),
    .bank_write   (bank_write),
    .bank_waddr   (bank_waddr),
    .bank_wdata   (bank_wdata)
  );

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    fxd_staging_bank u_staging_bank (
      .clk     (clk_core),
      .scan_en (scan_en),
      .wen     (bank_write),
      .waddr   (bank_waddr),
      .wdata   (bank_wdata[64*bank +: 64]),
      .ren     (bank_read),
      .raddr   (bank_raddr),
      .rdata   (bank_rdata[64*bank +: 64])
    );
  end

  // Egress of records and reject events
  fxd_egress u_egress (
    .clk                  (clk_core),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .mark_valid           (mark_valid),
    .mark_slot            (mark_slot),
    .mark_accepted        (mark_accepted),
    .settle_valid         (settle_valid),
    .settle_slot          (settle_slot),
    .settle_accepted      (settle_accepted),
    .event_valid          (event_valid),
    .event_e1             (event_e1),
    .deferred_event_valid (deferred_event_valid),
    .deferred_event       (deferred_event),
    .accepted_pulse       (accepted_pulse),
    .bank_read            (bank_read),
    .bank_raddr           (bank_raddr),
    .bank_rdata           (bank_rdata),
    .rec_data             (rec_data),
    .rec_last             (rec_last),
    .rec_valid            (rec_valid),
    .rec_ready            (rec_ready),
    .rej_event            (rej_event),
    .rej_valid            (rej_valid),
    .rej_ready            (rej_ready),
    .slot_free            (slot_free),
    .reject_return        (reject_return)
  );

  // Scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
