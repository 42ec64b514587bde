// Reject event queue

module fxd_reject_queue
  import fxd_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          push_valid,
  input  reject_event_t push_event,
  input  logic          deferred_valid,
  input  reject_event_t deferred_event,

  output logic [47:0]   rej_event,
  output logic          rej_valid,
  input  logic          rej_ready,
  output logic          sent
);

  // Reason codes fit in four bits and the MsgType character in seven
  typedef struct packed {
    logic [6:0]  msg_type;
    logic [3:0]  reason;
    logic [9:0]  session;
    logic [15:0] message_number;
  } queued_event_t;

  queued_event_t queue [REJECT_ENTRIES];
  queued_event_t first_entry;
  queued_event_t second_entry;
  queued_event_t head_entry;
  queued_event_t skid_entry;
  queued_event_t out_entry;
  logic [4:0]    write_pointer;
  logic [4:0]    read_pointer;
  logic [3:0]    second_pointer;
  logic          skid_valid;
  logic          move;
  logic          out_open;
  logic          out_clk;
  logic          skid_clk;

  // Pack the events, the E1 one first
  assign first_entry = {push_event.msg_type[6:0], push_event.reason[3:0], push_event.session,
                        push_event.message_number};
  assign second_entry = {deferred_event.msg_type[6:0], deferred_event.reason[3:0], deferred_event.session,
                         deferred_event.message_number};
  assign second_pointer = push_valid ? write_pointer[3:0] + 4'd1 : write_pointer[3:0];

  for (genvar i = 0; i < REJECT_ENTRIES; i++) begin : g_entry
    logic          first_hit;
    logic          second_hit;
    logic          entry_clk;
    queued_event_t entry;

    assign first_hit = push_valid && write_pointer[3:0] == 4'(i);
    assign second_hit = deferred_valid && second_pointer == 4'(i);

    fxd_clock_gate u_gate (
      .clk         (clk),
      .enable      (first_hit || second_hit),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= first_hit ? first_entry : second_entry;
    end

    assign queue[i] = entry;
  end

  // Move the head on while the skid register is empty
  assign head_entry = queue[read_pointer[3:0]];
  assign move = write_pointer != read_pointer && !skid_valid;
  assign out_open = !rej_valid || rej_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      write_pointer <= write_pointer + 5'(push_valid) + 5'(deferred_valid);
      if (move) begin
        read_pointer <= read_pointer + 5'd1;
      end
    end
  end

  // Output and skid registers, with rej_ready reaching only their clock gates and valid flops
  fxd_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_open && (skid_valid || move)),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  fxd_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (move && !out_open),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge out_clk) begin
    out_entry <= skid_valid ? skid_entry : head_entry;
  end

  always_ff @(posedge skid_clk) begin
    skid_entry <= head_entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rej_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (out_open) begin
        rej_valid <= skid_valid || move;
        skid_valid <= 1'b0;
      end else if (move) begin
        skid_valid <= 1'b1;
      end
    end
  end

  assign rej_event = {8'd0, 1'b0, out_entry.msg_type, 2'd0, out_entry.reason, out_entry.session,
                      out_entry.message_number};
  assign sent = rej_valid && rej_ready;

endmodule
