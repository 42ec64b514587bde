// Ingress port and beat FIFO

module fxd_ingress
  import fxd_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic [127:0]              rx_data,
  input  logic [3:0]                rx_empty,
  input  logic                      rx_start,
  input  logic                      rx_end,
  input  logic [SESSION_BITS-1:0]   rx_session,
  input  logic                      rx_valid,
  output logic                      rx_ready,

  input  logic                      quiesce,
  input  logic                      slot_free,
  input  logic [1:0]                reject_return,
  input  logic [LANES-1:0]          descriptor_return_lane,
  input  logic [2:0]                descriptor_return_group,

  output logic                      beat_valid_p1,
  output logic [127:0]              beat_data_p1,
  output logic [4:0]                beat_bytes_p1,
  output logic [15:0]               beat_in_beat_p1,
  output logic [15:0]               beat_soh_p1,
  output logic [15:0]               beat_equals_p1,
  output logic                      beat_first_p1,
  output logic                      beat_last_p1,
  output logic                      beat_truncated_p1,
  output logic                      beat_has_slot_p1,
  output logic [5:0]                beat_slot_p1,
  output logic [15:0]               beat_message_number_p1,
  output logic [SESSION_BITS-1:0]   beat_session_p1,

  output logic [6:0]                free_slots,
  output logic [4:0]                free_rejects,
  output logic [5:0]                free_descriptors,
  output logic                      discard_pulse,
  output logic                      idle
);

  localparam int DEPTH = 4;

  // Capture the beat at the port
  logic                    ready_q;
  logic                    offered_q;
  logic                    accepting_q;
  logic                    port_clk;
  logic [127:0]            data_p0;
  logic [3:0]              empty_p0;
  logic                    start_p0;
  logic                    end_p0;
  logic [SESSION_BITS-1:0] session_p0;
  logic                    valid_p0;

  assign rx_ready = ready_q;

  fxd_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (ready_q),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    data_p0 <= rx_data;
    empty_p0 <= rx_empty;
    start_p0 <= rx_start;
    end_p0 <= rx_end;
    session_p0 <= rx_session;
  end

  // Keep the handshake inputs on plain flops so that the port sees only a flop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offered_q <= 1'b0;
      accepting_q <= 1'b0;
    end else begin
      offered_q <= rx_valid;
      accepting_q <= ready_q;
    end
  end

  assign valid_p0 = offered_q && accepting_q;

  // Find the valid bytes and descriptor credits of the port beat
  logic [4:0]  bytes_p0;
  logic [15:0] soh_p0;
  logic [3:0]  needed_p0;

  // Add two SOH counts kept as thermometers, saturating at four
  function automatic logic [3:0] add_counts(input logic [3:0] a, input logic [3:0] b);
    logic [4:0] a_at_least;
    logic [4:0] b_at_least;
    logic [3:0] sum;
    a_at_least = {a, 1'b1};
    b_at_least = {b, 1'b1};
    for (int m = 1; m <= 4; m++) begin
      sum[m-1] = 1'b0;
      for (int i = 0; i <= m; i++) begin
        sum[m-1] = sum[m-1] | (a_at_least[i] & b_at_least[m-i]);
      end
    end
    return sum;
  endfunction

  assign bytes_p0 = end_p0 ? 5'd16 - 5'(empty_p0) : 5'd16;

  always_comb begin
    for (int i = 0; i < BEAT_BYTES; i++) begin
      soh_p0[i] = data_p0[8*i +: 8] == SOH && (!end_p0 || 4'(i) < 4'd0 - empty_p0 || empty_p0 == 4'd0);
    end
  end

  // Count SOH bytes in a tree, at most four are charged
  logic [3:0] pair_count [8];
  logic [3:0] quad_count [4];
  logic [3:0] half_count [2];

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      pair_count[p] = add_counts({3'd0, soh_p0[2*p]}, {3'd0, soh_p0[2*p+1]});
    end
    for (int q = 0; q < 4; q++) begin
      quad_count[q] = add_counts(pair_count[2*q], pair_count[2*q+1]);
    end
    for (int h = 0; h < 2; h++) begin
      half_count[h] = add_counts(quad_count[2*h], quad_count[2*h+1]);
    end
  end

  assign needed_p0 = add_counts(half_count[0], half_count[1]);

  // Store beats in the FIFO
  localparam int ENTRY_BITS = 128 + 5 + 1 + 1 + SESSION_BITS + 4;

  logic [ENTRY_BITS-1:0] port_entry;
  logic [ENTRY_BITS-1:0] fifo_entry [DEPTH];
  logic [1:0]            head_q;
  logic [1:0]            tail_q;
  logic [2:0]            count_q;

  assign port_entry = {data_p0, bytes_p0, start_p0, end_p0, session_p0, needed_p0};

  // Write the port beat at the tail in every cycle. The tail moves only when the beat is not popped at once.
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] entry_q;

    fxd_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (valid_p0 && tail_q == 2'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= port_entry;
    end

    assign fifo_entry[e] = entry_q;
  end

  // Take the head of the FIFO, or the port beat when the FIFO is empty
  logic                    fifo_empty;
  logic                    head_valid;
  logic [ENTRY_BITS-1:0]   head_entry;
  logic [127:0]            head_data;
  logic [4:0]              head_bytes;
  logic                    head_start;
  logic                    head_end;
  logic [SESSION_BITS-1:0] head_session;
  logic [3:0]              head_needed;

  assign fifo_empty = count_q == 3'd0;
  assign head_valid = !fifo_empty || valid_p0;
  assign head_entry = fifo_empty ? port_entry : fifo_entry[head_q];
  assign {head_data, head_bytes, head_start, head_end, head_session, head_needed} = head_entry;

  // Keep the credit flags in flops
  logic [6:0] free_slots_q;
  logic [4:0] free_rejects_q;
  logic [5:0] free_descriptors_q;
  logic       slot_credit;
  logic       reject_credit;
  logic [3:0] descriptor_enough_q;
  logic       descriptor_credit;

  assign descriptor_credit = &(~head_needed | descriptor_enough_q);

  // Decide what to pop
  logic open_q;
  logic bubble_q;
  logic ready_to_pop;
  logic discard;
  logic truncate;
  logic take_start;
  logic take_continue;
  logic take;
  logic pop;
  logic emit;
  logic multi_beat_start;

  assign ready_to_pop = head_valid && !bubble_q;
  assign discard = ready_to_pop && !head_start && !open_q;
  assign truncate = ready_to_pop && head_start && open_q;
  assign take_start = ready_to_pop && head_start && !open_q && reject_credit && (head_end || slot_credit)
                      && descriptor_credit;
  assign take_continue = ready_to_pop && !head_start && open_q && descriptor_credit;
  assign take = take_start || take_continue;
  assign pop = take || discard;
  assign emit = take || truncate;
  assign multi_beat_start = take_start && !head_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_q <= 1'b0;
    end else if (take) begin
      open_q <= !head_end;
    end else if (truncate) begin
      open_q <= 1'b0;
    end
  end

  // Leave one idle cycle after a beat that ends four fields, for the second T2 cycle
  if (LANES == 3) begin : g_bubble
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bubble_q <= 1'b0;
      end else begin
        bubble_q <= take && head_needed[3];
      end
    end
  end else begin : g_no_bubble
    assign bubble_q = 1'b0;
  end

  // Move the FIFO pointers
  logic fifo_write;
  logic fifo_read;

  assign fifo_write = valid_p0 && !(fifo_empty && pop);
  assign fifo_read = pop && !fifo_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q <= 2'd0;
      tail_q <= 2'd0;
      count_q <= 3'd0;
    end else begin
      if (fifo_write) begin
        tail_q <= tail_q + 2'd1;
      end
      if (fifo_read) begin
        head_q <= head_q + 2'd1;
      end
      count_q <= count_q + 3'(fifo_write) - 3'(fifo_read);
    end
  end

  // Offer room only when the FIFO can hold the beats still in flight as well
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= !quiesce && count_q + 3'(valid_p0) + 3'(ready_q) <= 3'd3;
    end
  end

  // Number the message and reserve its slot
  logic [15:0]             next_number_q;
  logic [5:0]              next_slot_q;
  logic [15:0]             number_q;
  logic [5:0]              slot_q;
  logic                    has_slot_q;
  logic [SESSION_BITS-1:0] session_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_number_q <= 16'd0;
      next_slot_q <= 6'd0;
    end else begin
      if (take_start) begin
        next_number_q <= next_number_q + 16'd1;
      end
      if (multi_beat_start) begin
        next_slot_q <= next_slot_q + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_start) begin
      number_q <= next_number_q;
      slot_q <= next_slot_q;
      has_slot_q <= !head_end;
      session_q <= head_session;
    end
  end

  assign beat_message_number_p1 = number_q;
  assign beat_slot_p1 = slot_q;
  assign beat_has_slot_p1 = has_slot_q;
  assign beat_session_p1 = session_q;

  // Add the returns first, work out every charge and its credit flags, and choose the charge last
  logic [3:0]      lane_returns;
  logic [6:0]      slots_returned;
  logic [6:0]      slots_next;
  logic            slot_credit_next;
  logic [4:0]      rejects_returned;
  logic [4:0]      rejects_next;
  logic            reject_credit_next;
  logic [5:0]      descriptors_returned;
  logic [5:0]      descriptors_next;
  logic [3:0]      descriptor_enough_next;

  always_comb begin
    lane_returns = 4'(descriptor_return_group);
    for (int k = 0; k < LANES; k++) begin
      lane_returns = lane_returns + 4'(descriptor_return_lane[k]);
    end
  end

  assign slots_returned = free_slots_q + 7'(slot_free);
  assign slots_next = multi_beat_start ? slots_returned - 7'd1 : slots_returned;
  assign slot_credit_next = multi_beat_start ? slots_returned > 7'd1 : slots_returned != 7'd0;
  assign rejects_returned = free_rejects_q + 5'(reject_return);
  assign rejects_next = take_start ? rejects_returned - 5'd1 : rejects_returned;
  assign reject_credit_next = take_start ? rejects_returned > 5'd1 : rejects_returned != 5'd0;
  assign descriptors_returned = free_descriptors_q + 6'(lane_returns);

  // Work out the credits left if the head beat is taken, and let take choose at the end
  logic [4:0] needed_above;
  logic [4:0] needed_exactly;
  logic [8:1] returned_at_least;
  logic [5:0] descriptors_taken;
  logic [3:0] enough_taken;

  assign needed_above = {1'b0, head_needed};

  always_comb begin
    needed_exactly[0] = !head_needed[0];
    for (int n = 1; n <= 4; n++) begin
      needed_exactly[n] = needed_above[n-1] && !needed_above[n];
    end
  end

  // Compare with every threshold at once, so that no subtraction lies between the counter and its flags
  always_comb begin
    for (int k = 1; k <= 8; k++) begin
      returned_at_least[k] = descriptors_returned >= 6'(k);
    end
    descriptors_taken = 6'd0;
    enough_taken = 4'd0;
    for (int n = 0; n <= 4; n++) begin
      descriptors_taken = descriptors_taken | ({6{needed_exactly[n]}} & (descriptors_returned - 6'(n)));
      for (int m = 1; m <= 4; m++) begin
        enough_taken[m-1] = enough_taken[m-1] | (needed_exactly[n] && returned_at_least[m+n]);
      end
    end
  end

  assign descriptors_next = take ? descriptors_taken : descriptors_returned;
  assign descriptor_enough_next = take ? enough_taken : returned_at_least[4:1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_slots_q <= 7'(STAGING_SLOTS);
      free_rejects_q <= 5'(REJECT_ENTRIES);
      free_descriptors_q <= 6'(DESCRIPTOR_CREDITS);
      slot_credit <= 1'b1;
      reject_credit <= 1'b1;
      descriptor_enough_q <= 4'hf;
    end else begin
      free_slots_q <= slots_next;
      free_rejects_q <= rejects_next;
      free_descriptors_q <= descriptors_next;
      slot_credit <= slot_credit_next;
      reject_credit <= reject_credit_next;
      descriptor_enough_q <= descriptor_enough_next;
    end
  end

  assign free_slots = free_slots_q;
  assign free_rejects = free_rejects_q;
  assign free_descriptors = free_descriptors_q;

  // Register the popped beat with its valid bytes, SOH bytes and '=' bytes marked
  logic        beat_clk;
  logic [15:0] head_in_beat;
  logic [15:0] head_soh;
  logic [15:0] head_equals;

  always_comb begin
    for (int i = 0; i < BEAT_BYTES; i++) begin
      head_in_beat[i] = 5'(i) < head_bytes && !truncate;
      head_soh[i] = head_in_beat[i] && head_data[8*i +: 8] == SOH;
      head_equals[i] = head_in_beat[i] && head_data[8*i +: 8] == EQUALS;
    end
  end

  fxd_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (head_valid),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data_p1 <= head_data;
    beat_bytes_p1 <= truncate ? 5'd0 : head_bytes;
    beat_in_beat_p1 <= head_in_beat;
    beat_soh_p1 <= head_soh;
    beat_equals_p1 <= head_equals;
    beat_first_p1 <= head_start && !truncate;
    beat_last_p1 <= truncate || head_end;
    beat_truncated_p1 <= truncate;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid_p1 <= 1'b0;
      discard_pulse <= 1'b0;
    end else begin
      beat_valid_p1 <= emit;
      discard_pulse <= discard;
    end
  end

  // Report idle when no beat is held and none can arrive
  assign idle = !valid_p0 && fifo_empty && !beat_valid_p1 && !ready_q;

endmodule
