// Record and reject egress

module fxd_egress
  import fxd_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          mark_valid,
  input  logic [5:0]    mark_slot,
  input  logic          mark_accepted,
  input  logic          settle_valid,
  input  logic [5:0]    settle_slot,
  input  logic          settle_accepted,
  input  logic          event_valid,
  input  reject_event_t event_e1,
  input  logic          deferred_event_valid,
  input  reject_event_t deferred_event,
  input  logic [1:0]    accepted_pulse,

  output logic          bank_read,
  output logic [6:0]    bank_raddr,
  input  logic [255:0]  bank_rdata,

  output logic [255:0]  rec_data,
  output logic          rec_last,
  output logic          rec_valid,
  input  logic          rec_ready,

  output logic [47:0]   rej_event,
  output logic          rej_valid,
  input  logic          rej_ready,

  output logic          slot_free,
  output logic [1:0]    reject_return
);

  logic         room;
  logic         read_last;
  logic         landed_valid;
  logic         landed_last;
  logic         move;
  logic         out_open;
  logic         skid_valid;
  logic         skid_last;
  logic [255:0] skid_data;
  logic         out_clk;
  logic         skid_clk;
  logic         sent;

  fxd_staging_control u_staging_control (
    .clk             (clk),
    .rst_n           (rst_n),
    .mark_valid      (mark_valid),
    .mark_slot       (mark_slot),
    .mark_accepted   (mark_accepted),
    .settle_valid    (settle_valid),
    .settle_slot     (settle_slot),
    .settle_accepted (settle_accepted),
    .room            (room),
    .read            (bank_read),
    .read_address    (bank_raddr),
    .read_last       (read_last),
    .slot_free       (slot_free)
  );

  // The banks hold their read data until the next read, so a landed beat waits there
  assign move = landed_valid && !skid_valid;
  assign room = !landed_valid || !skid_valid;
  assign out_open = !rec_valid || rec_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      landed_valid <= 1'b0;
    end else if (bank_read) begin
      landed_valid <= 1'b1;
    end else if (move) begin
      landed_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (bank_read) begin
      landed_last <= read_last;
    end
  end

  // Output and skid registers, with rec_ready reaching only their clock gates and valid flops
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
    rec_data <= skid_valid ? skid_data : bank_rdata;
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= bank_rdata;
    skid_last <= landed_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
      rec_last <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (out_open) begin
        rec_valid <= skid_valid || move;
        skid_valid <= 1'b0;
      end else if (move) begin
        skid_valid <= 1'b1;
      end
      if (out_open && (skid_valid || move)) begin
        rec_last <= skid_valid ? skid_last : landed_last;
      end
    end
  end

  fxd_reject_queue u_reject_queue (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .push_valid     (event_valid),
    .push_event     (event_e1),
    .deferred_valid (deferred_event_valid),
    .deferred_event (deferred_event),
    .rej_event      (rej_event),
    .rej_valid      (rej_valid),
    .rej_ready      (rej_ready),
    .sent           (sent)
  );

  // Return reject entries of accepted messages and of events sent
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reject_return <= '0;
    end else begin
      reject_return <= accepted_pulse + 2'(sent);
    end
  end

endmodule
