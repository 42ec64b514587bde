// Staging slot states and egress order

module fxd_staging_control
  import fxd_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  input  logic       mark_valid,
  input  logic [5:0] mark_slot,
  input  logic       mark_accepted,
  input  logic       settle_valid,
  input  logic [5:0] settle_slot,
  input  logic       settle_accepted,

  input  logic       room,
  output logic       read,
  output logic [6:0] read_address,
  output logic       read_last,
  output logic       slot_free
);

  logic [STAGING_SLOTS-1:0] slot_ready;
  logic [STAGING_SLOTS-1:0] slot_accepted;
  logic [5:0]               head;
  logic                     second_half;
  logic                     head_ready;
  logic                     head_accepted;
  logic                     release_head;
  logic                     read_first;
  logic                     read_second;
  logic                     advance;

  // Look at the oldest slot
  assign head_ready = slot_ready[head];
  assign head_accepted = slot_accepted[head];

  // Free a rejected slot, or read an accepted one row by row
  assign release_head = head_ready && !head_accepted && !second_half;
  assign read_first = head_ready && head_accepted && !second_half && room;
  assign read_second = second_half && room;
  assign advance = release_head || read_second;

  assign read = read_first || read_second;
  assign read_address = {head, second_half};
  assign read_last = second_half;

  // Record verdicts and clear the slot that leaves
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_ready <= '0;
    end else begin
      for (int i = 0; i < STAGING_SLOTS; i++) begin
        if (mark_valid && mark_slot == 6'(i)) begin
          slot_ready[i] <= 1'b1;
        end
        if (settle_valid && settle_slot == 6'(i)) begin
          slot_ready[i] <= 1'b1;
        end
        if (advance && head == 6'(i)) begin
          slot_ready[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < STAGING_SLOTS; i++) begin
      if (mark_valid && mark_slot == 6'(i)) begin
        slot_accepted[i] <= mark_accepted;
      end
      if (settle_valid && settle_slot == 6'(i)) begin
        slot_accepted[i] <= settle_accepted;
      end
    end
  end

  // Step through the ring
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      second_half <= 1'b0;
      slot_free <= 1'b0;
    end else begin
      if (advance) begin
        head <= head + 6'd1;
      end
      if (read_first) begin
        second_half <= 1'b1;
      end else if (read_second) begin
        second_half <= 1'b0;
      end
      slot_free <= advance;
    end
  end

endmodule
