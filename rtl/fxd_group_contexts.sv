// Group contexts and deferred checks

module fxd_group_contexts
  import fxd_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   beat_valid,
  input  logic                   beat_first,
  input  logic                   beat_last,
  input  logic [5:0]             beat_slot,
  input  logic                   beat_has_slot,
  input  logic [LANES+2:0]       close_valid,
  input  logic [LANES+2:0][5:0]  close_group,
  input  logic [LANES+2:0][5:0]  close_parent,
  input  logic [LANES+2:0][7:0]  close_count,
  input  logic [LANES+2:0][47:0] close_mask,
  input  logic [LANES-1:0]       unopened,
  output logic                   desc_read,
  output logic [5:0]             desc_addr,
  input  logic [255:0]           desc_rdata,
  output logic                   check_failed,
  output logic                   check_pending,
  output logic                   resolve_valid,
  output logic [5:0]             resolve_slot,
  output logic                   resolve_failed,
  output logic [2:0]             descriptor_return,
  output logic                   idle
);

  // One entry for each descriptor credit, so a closing level always finds room. A context is held by its stack
  // level while the group is open and enters this queue when the level closes, which is the order in which the
  // checks are served. An open group therefore never holds up the checks behind it.
  localparam int CONTEXTS = DESCRIPTOR_CREDITS;
  localparam int SOURCES = LANES + 3;
  localparam int BANKS = 8;

  typedef struct packed {
    logic [5:0]  group;
    logic [5:0]  parent;
    logic [7:0]  count;
    logic [47:0] mask;
    logic [5:0]  slot;
    logic        has_slot;
    logic        first;
  } context_t;

  // Ring pointers with a wrap bit: queue tail, descriptor read, completion
  logic [5:0] tail;
  logic [5:0] issue;
  logic [5:0] done;
  logic [5:0] done_next;
  logic       complete;

  assign done_next = done + 6'(complete);

  // Register the beat's closes, one gate per source. The queue takes them in the next cycle, so that the ranking
  // and steering below start from flops rather than from the end of the stack loop.
  logic [SOURCES-1:0]       close_valid_e1;
  logic [SOURCES-1:0][5:0]  close_group_e1;
  logic [SOURCES-1:0][5:0]  close_parent_e1;
  logic [SOURCES-1:0][7:0]  close_count_e1;
  logic [SOURCES-1:0][47:0] close_mask_e1;
  logic [2:0]               closed_g2;
  logic [2:0]               closed_e1;

  always_comb begin
    closed_g2 = '0;
    for (int s = 0; s < SOURCES; s++) begin
      closed_g2 = closed_g2 + 3'(close_valid[s]);
    end
  end

  for (genvar s = 0; s < SOURCES; s++) begin : g_close
    logic        clk_close;
    logic [5:0]  group;
    logic [5:0]  parent;
    logic [7:0]  count;

    fxd_clock_gate u_gate (
      .clk         (clk),
      .enable      (close_valid[s]),
      .test_enable (scan_en),
      .gated_clk   (clk_close)
    );

    always_ff @(posedge clk_close) begin
      group <= close_group[s];
      parent <= close_parent[s];
      count <= close_count[s];
    end

    assign close_group_e1[s] = group;
    assign close_parent_e1[s] = parent;
    assign close_count_e1[s] = count;

    // A level opened in the beat's last lane has no later field in that beat, so the stack gives its close a mask
    // of all ones. That mask is passed on unregistered: a register of a constant is dropped by synthesis, and the
    // RTL would then hold 48 registers that the netlist has not (change after freeze, from the rtl check).
    if (s == SOURCES - 1) begin : g_constant_mask
      assign close_mask_e1[s] = close_mask[s];
    end else begin : g_mask
      logic [47:0] mask;

      always_ff @(posedge clk_close) begin
        mask <= close_mask[s];
      end

      assign close_mask_e1[s] = mask;
    end
  end

  // Track the message in G2. Its contexts from earlier beats are the newest in the queue or still in the register
  // above, and the first of them lands where the queue's tail will be after that register is written.
  logic       message_open;
  logic       has_context;
  logic [5:0] first_context;
  logic [5:0] tail_next;

  assign message_open = has_context && !beat_first;
  assign tail_next = tail + 6'(closed_e1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      has_context <= 1'b0;
      first_context <= '0;
    end else if (beat_valid) begin
      has_context <= message_open || closed_g2 != '0;
      if (!message_open) begin
        first_context <= tail_next;
      end
    end
  end

  // Beat information for the queue write
  logic       first_e1;
  logic       last_e1;
  logic [5:0] slot_e1;
  logic       has_slot_e1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close_valid_e1 <= '0;
      first_e1 <= 1'b0;
      last_e1 <= 1'b0;
      slot_e1 <= '0;
      has_slot_e1 <= 1'b0;
    end else begin
      close_valid_e1 <= close_valid;
      first_e1 <= !message_open;
      last_e1 <= beat_valid && beat_last;
      slot_e1 <= beat_slot;
      has_slot_e1 <= beat_has_slot;
    end
  end

  // Rank the registered closes
  logic [SOURCES-1:0][2:0] rank;

  always_comb begin
    closed_e1 = '0;
    for (int s = 0; s < SOURCES; s++) begin
      rank[s] = closed_e1;
      closed_e1 = closed_e1 + 3'(close_valid_e1[s]);
    end
  end

  // Steer each close to its bank. A beat closes at most seven levels, so consecutive entries from the tail fall
  // in distinct banks of eight.
  context_t [BANKS-1:0] bank_context;
  logic [BANKS-1:0]     bank_end;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_context[b] = '0;
      for (int s = 0; s < SOURCES; s++) begin
        if (close_valid_e1[s] && tail[2:0] + rank[s] == 3'(b)) begin
          bank_context[b].group = close_group_e1[s];
          bank_context[b].parent = close_parent_e1[s];
          bank_context[b].count = close_count_e1[s];
          bank_context[b].mask = close_mask_e1[s];
        end
      end
      bank_context[b].slot = slot_e1;
      bank_context[b].has_slot = has_slot_e1;
      bank_context[b].first = 3'(b) == tail[2:0] && first_e1;
      bank_end[b] = last_e1 && 3'(b) == tail[2:0] + closed_e1 - 3'd1;
    end
  end

  // Mark the last context of a message whose last beat closes no level. In E1 that is the entry before the tail,
  // and a check completing in E1 sees the mark directly. When that check has already completed, the entry is
  // free and the mark is overwritten when the entry is taken again.
  logic mark_e1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mark_e1 <= 1'b0;
    end else begin
      mark_e1 <= beat_valid && beat_last && closed_g2 == '0 && message_open;
    end
  end

  // Context queue
  logic [CONTEXTS-1:0]     tail_select;
  logic [CONTEXTS-1:0]     context_end;
  context_t [CONTEXTS-1:0] contexts;

  always_comb begin
    for (int e = 0; e < CONTEXTS; e++) begin
      tail_select[e] = tail[4:0] == 5'(e);
    end
  end

  for (genvar e = 0; e < CONTEXTS; e++) begin : g_context
    localparam int BANK = e % BANKS;

    logic     write;
    logic     mark_write;
    logic     clk_entry;
    context_t entry;

    // Entry e takes rank r when it lies r entries past the tail
    always_comb begin
      write = 1'b0;
      for (int r = 0; r < SOURCES; r++) begin
        write = write || (tail_select[(e - r + CONTEXTS) % CONTEXTS] && closed_e1 > 3'(r));
      end
    end

    assign mark_write = mark_e1 && tail_select[(e + 1) % CONTEXTS];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        context_end[e] <= 1'b0;
      end else if (write) begin
        context_end[e] <= bank_end[BANK];
      end else if (mark_write) begin
        context_end[e] <= 1'b1;
      end
    end

    fxd_clock_gate u_gate (
      .clk         (clk),
      .enable      (write),
      .test_enable (scan_en),
      .gated_clk   (clk_entry)
    );

    always_ff @(posedge clk_entry) begin
      entry <= bank_context[BANK];
    end

    assign contexts[e] = entry;
  end

  // Read the descriptor of the oldest queued context. The entry is also selected by a one-hot copy of the read
  // pointer, because a binary pointer would drive every bit of all 32 entries. With the queue empty, the first
  // close in the register above is read while it is written, which saves the queue's cycle.
  logic                issue_ready;
  logic                queue_empty;
  logic [5:0]          bypass_group;
  logic [5:0]          head_group;
  logic [CONTEXTS-1:0] issue_select;
  logic [CONTEXTS-1:0] select_r1;
  logic                read_r1;
  logic                check_r2;

  assign queue_empty = issue == tail;
  assign issue_ready = !queue_empty || close_valid_e1 != '0;
  assign desc_read = issue_ready;

  always_comb begin
    bypass_group = '0;
    for (int s = SOURCES - 1; s >= 0; s--) begin
      if (close_valid_e1[s]) begin
        bypass_group = close_group_e1[s];
      end
    end
    head_group = '0;
    for (int e = 0; e < CONTEXTS; e++) begin
      head_group = head_group | (issue_select[e] ? contexts[e].group : '0);
    end
  end

  assign desc_addr = queue_empty ? bypass_group : head_group;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_select <= CONTEXTS'(1);
      read_r1 <= 1'b0;
      check_r2 <= 1'b0;
    end else begin
      if (issue_ready) begin
        issue_select <= {issue_select[CONTEXTS-2:0], issue_select[CONTEXTS-1]};
      end
      read_r1 <= issue_ready;
      check_r2 <= read_r1;
    end
  end

  always_ff @(posedge clk) begin
    select_r1 <= issue_select;
  end

  // Register the descriptor next to the macro's output, and the context beside it
  logic        clk_r2;
  context_t    selected;
  context_t    checked;
  descriptor_t descriptor_r2;

  always_comb begin
    selected = '0;
    for (int e = 0; e < CONTEXTS; e++) begin
      selected = selected | (select_r1[e] ? contexts[e] : '0);
    end
  end

  fxd_clock_gate u_gate_r2 (
    .clk         (clk),
    .enable      (read_r1),
    .test_enable (scan_en),
    .gated_clk   (clk_r2)
  );

  always_ff @(posedge clk_r2) begin
    descriptor_r2 <= descriptor_t'(desc_rdata[63:0]);
    checked <= selected;
  end

  // Check the oldest context against its descriptor
  logic check_fails;
  logic failed_message;
  logic failed_run;

  assign check_fails = !descriptor_r2.valid
                       || descriptor_r2.parent != checked.parent
                       || checked.count > descriptor_r2.max_count
                       || (descriptor_r2.required & ~checked.mask) != '0;
  assign failed_run = (failed_message && !checked.first) || check_fails;
  assign complete = check_r2;

  // Advance the pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= '0;
      issue <= '0;
      done <= '0;
      failed_message <= 1'b0;
    end else begin
      tail <= tail_next;
      issue <= issue + 6'(issue_ready);
      done <= done_next;
      if (complete) begin
        failed_message <= failed_run;
      end
    end
  end

  // Resolve a pending message when its last check completes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resolve_valid <= 1'b0;
      resolve_slot <= '0;
      resolve_failed <= 1'b0;
    end else begin
      resolve_valid <= complete && (context_end[done[4:0]] || (mark_e1 && done + 6'd1 == tail)) && checked.has_slot;
      if (complete) begin
        resolve_slot <= checked.slot;
        resolve_failed <= failed_run;
      end
    end
  end

  // Report the message's checks at its last beat, which closes all its levels. Checks complete in queue order and
  // the message's own are the newest, so one is still pending exactly when the queue is not empty.
  logic current_open;
  logic belongs;

  assign current_open = has_context && !(beat_valid && beat_first);
  assign belongs = current_open && 6'(done - first_context) < 6'd32;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_failed <= 1'b0;
      check_pending <= 1'b0;
    end else begin
      check_failed <= (check_failed && !(beat_valid && beat_first)) || (complete && check_fails && belongs);
      check_pending <= closed_g2 != '0 || (message_open && tail_next != done_next);
    end
  end

  // Return the credits of count tags
  logic [2:0] unopened_count;

  always_comb begin
    unopened_count = '0;
    for (int j = 0; j < LANES; j++) begin
      unopened_count = unopened_count + 3'(unopened[j]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      descriptor_return <= '0;
    end else begin
      descriptor_return <= unopened_count + 3'(complete);
    end
  end

  assign idle = tail == done && close_valid_e1 == '0 && descriptor_return == '0;

endmodule
