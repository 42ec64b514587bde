// Tokenizer

module fxd_tokenizer
  import fxd_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    beat_valid_p1,
  input  logic [127:0]            beat_data_p1,
  input  logic [4:0]              beat_bytes_p1,
  input  logic [15:0]             beat_in_beat_p1,
  input  logic [15:0]             beat_soh_p1,
  input  logic [15:0]             beat_equals_p1,
  input  logic                    beat_first_p1,
  input  logic                    beat_last_p1,
  input  logic                    beat_truncated_p1,
  input  logic                    beat_has_slot_p1,
  input  logic [5:0]              beat_slot_p1,
  input  logic [15:0]             beat_message_number_p1,
  input  logic [SESSION_BITS-1:0] beat_session_p1,

  output beat_ctl_t               ctl_t2,
  output field_t                  fields_t2 [LANES],
  output reason_e                 framing_reason_l1,
  output logic                    idle
);

  // Connect the T1 registers
  logic                    valid_t1;
  logic [127:0]            data_t1;
  logic                    first_t1;
  logic                    last_t1;
  logic                    truncated_t1;
  logic                    short_t1;
  logic                    syntax_t1;
  logic                    has_slot_t1;
  logic [5:0]              slot_t1;
  logic [15:0]             message_number_t1;
  logic [SESSION_BITS-1:0] session_t1;
  logic [16:0]             base_t1;
  logic [15:0]             length_t1;
  logic [7:0]              sum_t1;
  logic [2:0]              fields_t1;
  logic                    no_soh_t1;
  logic [3:0]              syntax_error_t1;
  logic [3:0]              tag_ok_t1;
  logic [3:0][4:0]         value_length_t1;
  logic [3:0][2:0]         tag_digits_t1;
  logic [3:0][3:0]         soh_position_t1;
  logic [3:0][3:0]         value_rotate_t1;
  logic [3:0][4:0]         keep_t1;
  logic [3:0][3:0]         tag_rotate_t1;
  logic [3:0][2:0]         tag_count_t1;
  logic [4:0]              carry_keep_t1;
  logic                    tag_merge_t1;
  logic                    tag_from_carry_t1;
  logic [3:0]              trail_value_rotate_t1;
  logic [4:0]              trail_keep_t1;
  logic [3:0]              trail_tag_rotate_t1;
  logic [2:0]              trail_tag_count_t1;

  // Connect the T2 registers read by the framing checks
  logic [LANES-1:0][3:0]   soh_position_t2;
  logic [LANES-1:0][2:0]   tag_digits_t2;
  logic [16:0]             base_t2;
  logic [7:0]              sum_t2;

  fxd_tokenizer_scan u_scan (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .beat_valid            (beat_valid_p1),
    .beat_data             (beat_data_p1),
    .beat_bytes            (beat_bytes_p1),
    .beat_in_beat          (beat_in_beat_p1),
    .beat_soh              (beat_soh_p1),
    .beat_equals           (beat_equals_p1),
    .beat_first            (beat_first_p1),
    .beat_last             (beat_last_p1),
    .beat_truncated        (beat_truncated_p1),
    .beat_has_slot         (beat_has_slot_p1),
    .beat_slot             (beat_slot_p1),
    .beat_message_number   (beat_message_number_p1),
    .beat_session          (beat_session_p1),
    .valid_t1              (valid_t1),
    .data_t1               (data_t1),
    .first_t1              (first_t1),
    .last_t1               (last_t1),
    .truncated_t1          (truncated_t1),
    .short_t1              (short_t1),
    .syntax_t1             (syntax_t1),
    .has_slot_t1           (has_slot_t1),
    .slot_t1               (slot_t1),
    .message_number_t1     (message_number_t1),
    .session_t1            (session_t1),
    .base_t1               (base_t1),
    .length_t1             (length_t1),
    .sum_t1                (sum_t1),
    .fields_t1             (fields_t1),
    .no_soh_t1             (no_soh_t1),
    .syntax_error_t1       (syntax_error_t1),
    .tag_ok_t1             (tag_ok_t1),
    .value_length_t1       (value_length_t1),
    .tag_digits_t1         (tag_digits_t1),
    .soh_position_t1       (soh_position_t1),
    .value_rotate_t1       (value_rotate_t1),
    .keep_t1               (keep_t1),
    .tag_rotate_t1         (tag_rotate_t1),
    .tag_count_t1          (tag_count_t1),
    .carry_keep_t1         (carry_keep_t1),
    .tag_merge_t1          (tag_merge_t1),
    .tag_from_carry_t1     (tag_from_carry_t1),
    .trail_value_rotate_t1 (trail_value_rotate_t1),
    .trail_keep_t1         (trail_keep_t1),
    .trail_tag_rotate_t1   (trail_tag_rotate_t1),
    .trail_tag_count_t1    (trail_tag_count_t1)
  );

  fxd_tokenizer_align #(
    .LANES (LANES)
  ) u_align (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .valid_t1              (valid_t1),
    .data_t1               (data_t1),
    .first_t1              (first_t1),
    .last_t1               (last_t1),
    .truncated_t1          (truncated_t1),
    .short_t1              (short_t1),
    .syntax_t1             (syntax_t1),
    .has_slot_t1           (has_slot_t1),
    .slot_t1               (slot_t1),
    .message_number_t1     (message_number_t1),
    .session_t1            (session_t1),
    .base_t1               (base_t1),
    .length_t1             (length_t1),
    .sum_t1                (sum_t1),
    .fields_t1             (fields_t1),
    .no_soh_t1             (no_soh_t1),
    .syntax_error_t1       (syntax_error_t1),
    .tag_ok_t1             (tag_ok_t1),
    .value_length_t1       (value_length_t1),
    .tag_digits_t1         (tag_digits_t1),
    .soh_position_t1       (soh_position_t1),
    .value_rotate_t1       (value_rotate_t1),
    .keep_t1               (keep_t1),
    .tag_rotate_t1         (tag_rotate_t1),
    .tag_count_t1          (tag_count_t1),
    .carry_keep_t1         (carry_keep_t1),
    .tag_merge_t1          (tag_merge_t1),
    .tag_from_carry_t1     (tag_from_carry_t1),
    .trail_value_rotate_t1 (trail_value_rotate_t1),
    .trail_keep_t1         (trail_keep_t1),
    .trail_tag_rotate_t1   (trail_tag_rotate_t1),
    .trail_tag_count_t1    (trail_tag_count_t1),
    .ctl_t2                (ctl_t2),
    .fields_t2             (fields_t2),
    .soh_position_t2       (soh_position_t2),
    .tag_digits_t2         (tag_digits_t2),
    .base_t2               (base_t2),
    .sum_t2                (sum_t2),
    .idle                  (idle)
  );

  fxd_framing #(
    .LANES (LANES)
  ) u_framing (
    .clk               (clk),
    .rst_n             (rst_n),
    .ctl_t2            (ctl_t2),
    .fields_t2         (fields_t2),
    .soh_position_t2   (soh_position_t2),
    .tag_digits_t2     (tag_digits_t2),
    .base_t2           (base_t2),
    .sum_t2            (sum_t2),
    .framing_reason_l1 (framing_reason_l1)
  );

endmodule
