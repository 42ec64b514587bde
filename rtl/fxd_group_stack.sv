// Group stack loop

module fxd_group_stack
  import fxd_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        beat_valid,
  input  logic                        beat_first,
  input  logic                        beat_last,
  input  logic [LANES-1:0]            top,
  input  logic [LANES-1:0]            count_tag,
  input  logic [LANES-1:0]            falls,
  input  logic [LANES-1:0][5:0]       group,
  input  logic [LANES-1:0][5:0]       opens,
  input  logic [LANES-1:0][7:0]       count,
  input  logic [LANES-1:0]            delimiter,
  input  logic [LANES-1:0][5:0]       index,
  input  logic [LANES-1:0][LANES-1:0] same_index,
  input  logic [LANES-1:0][LANES-1:0] local_target,
  input  logic [LANES-1:0][2:0]       local_depth,
  input  logic [LANES-1:0]            local_closed,
  input  logic [LANES-1:0]            local_alive,
  output logic [LANES+2:0]            close_valid,
  output logic [LANES+2:0][5:0]       close_group,
  output logic [LANES+2:0][5:0]       close_parent,
  output logic [LANES+2:0][7:0]       close_count,
  output logic [LANES+2:0][47:0]      close_mask,
  output logic [LANES-1:0]            unopened,
  output logic                        group_error
);

  localparam int LEVELS = 3;

  // Stack registers
  logic [LEVELS-1:0]       level_valid;
  logic [LEVELS-1:0][5:0]  level_group;
  logic [LEVELS-1:0][5:0]  level_parent;
  logic [LEVELS-1:0][7:0]  level_count;
  logic [LEVELS-1:0][7:0]  level_remaining;
  logic [LEVELS-1:0]       level_started;
  logic [LEVELS-1:0][47:0] level_member;
  logic [LEVELS-1:0][47:0] level_and;

  // Decode member indices
  logic [LANES-1:0][47:0] index_bit;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      index_bit[k] = '0;
      for (int i = 0; i < MASK_BITS; i++) begin
        index_bit[k][i] = index[k] == 6'(i);
      end
    end
  end

  // Compare every field with every level of the stack
  logic [LANES-1:0][LEVELS-1:0] stack_match;
  logic [LANES-1:0][LEVELS-1:0] stack_has_index;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      for (int p = 0; p < LEVELS; p++) begin
        stack_match[k][p] = level_group[p] == group[k];
        stack_has_index[k][p] = (level_member[p] & index_bit[k]) != '0;
      end
    end
  end

  // Step the levels held from earlier beats through the fields. This is the critical loop: each step is one
  // AND-OR level on the thermometer of surviving levels, and everything else is derived from its decisions.
  logic [LEVELS-1:0]            held [LANES+1];
  logic [LANES-1:0][LEVELS-1:0] held_target;
  logic [LANES-1:0][LEVELS-1:0] hits;
  logic [LANES-1:0]             no_match;

  assign held[0] = level_valid;

  for (genvar k = 0; k < LANES; k++) begin : g_step
    assign hits[k] = held[k] & stack_match[k];
    assign no_match[k] = falls[k] && hits[k] == '0;

    for (genvar p = 0; p < LEVELS; p++) begin : g_level
      assign held[k + 1][p] = (held[k][p] && !top[k] && !falls[k]) || (falls[k] && (hits[k] >> p) != '0);
      assign held_target[k][p] = falls[k] && hits[k][p] && (hits[k] >> (p + 1)) == '0;
    end
  end

  // Push the beat's count tags where there is room. A count tag opens no level at a fourth level, or when the
  // message already has a group error from an earlier beat, and then returns its credit here.
  logic                         failed_before;
  logic [LANES-1:0]             room;
  logic [LANES-1:0]             opened;
  logic [LANES-1:0]             fourth;
  logic [LANES-1:0][LEVELS-1:0] position;

  assign failed_before = group_error && !beat_first;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      room[k] = !held[k + 1][2] && !(held[k + 1][1] && local_depth[k][0]) && !(held[k + 1][0] && local_depth[k][1])
                && !local_depth[k][2];
      fourth[k] = count_tag[k] && !room[k];
      opened[k] = count_tag[k] && room[k] && !failed_before;
      position[k][0] = !held[k + 1][0] && !local_depth[k][0];
      position[k][1] = (held[k + 1][0] && !held[k + 1][1] && !local_depth[k][0])
                       || (!held[k + 1][0] && local_depth[k][0] && !local_depth[k][1]);
      position[k][2] = (held[k + 1][1] && !local_depth[k][0])
                       || (held[k + 1][0] && !held[k + 1][1] && local_depth[k][0] && !local_depth[k][1])
                       || (!held[k + 1][0] && local_depth[k][1]);
    end
  end

  // Replay the fields on each held level
  logic [LEVELS-1:0][47:0] held_member;
  logic [LEVELS-1:0][47:0] held_and;
  logic [LEVELS-1:0]       held_started;
  logic [LEVELS-1:0][7:0]  held_remaining;
  logic [LEVELS-1:0]       held_settled;
  logic [LEVELS-1:0]       held_error;

  always_comb begin
    logic [LANES-1:0] recent;
    logic             fresh;
    logic [LANES:0]   delimiters;
    logic             repeated;
    logic             full;
    for (int p = 0; p < LEVELS; p++) begin
      held_member[p] = level_member[p];
      held_and[p] = level_and[p];
      held_started[p] = level_started[p];
      held_error[p] = 1'b0;
      recent = '0;
      fresh = 1'b1;
      delimiters = (LANES + 1)'(1);
      for (int k = 0; k < LANES; k++) begin
        repeated = (fresh && stack_has_index[k][p]) || (recent & same_index[k]) != '0;
        full = 1'b0;
        for (int n = 0; n < LANES; n++) begin
          full = full || (delimiters[n] && level_remaining[p] <= 8'(n));
        end
        if (held_target[k][p] && delimiter[k]) begin
          held_error[p] = held_error[p] || full;
          held_and[p] = held_and[p] & (held_started[p] ? held_member[p] : '1);
          held_member[p] = index_bit[k];
          held_started[p] = 1'b1;
          recent = '0;
          recent[k] = 1'b1;
          fresh = 1'b0;
          delimiters = delimiters << 1;
        end else if (held_target[k][p]) begin
          held_error[p] = held_error[p] || !held_started[p] || repeated;
          held_member[p] = held_member[p] | index_bit[k];
          recent[k] = 1'b1;
        end
      end
      held_remaining[p] = level_remaining[p];
      held_settled[p] = 1'b0;
      for (int n = 0; n <= LANES; n++) begin
        if (delimiters[n]) begin
          held_remaining[p] = level_remaining[p] - 8'(n);
          held_settled[p] = level_remaining[p] == 8'(n);
        end
      end
    end
  end

  // Replay the fields on each level opened in this beat
  logic [LANES-1:0][47:0] local_member;
  logic [LANES-1:0][47:0] local_and;
  logic [LANES-1:0]       local_started;
  logic [LANES-1:0][7:0]  local_remaining;
  logic [LANES-1:0]       local_settled;
  logic [LANES-1:0]       local_error;

  always_comb begin
    logic [LANES-1:0] recent;
    logic [LANES:0]   delimiters;
    logic             repeated;
    logic             full;
    for (int j = 0; j < LANES; j++) begin
      local_member[j] = '0;
      local_and[j] = '1;
      local_started[j] = 1'b0;
      local_error[j] = 1'b0;
      recent = '0;
      delimiters = (LANES + 1)'(1);
      for (int k = j + 1; k < LANES; k++) begin
        repeated = (recent & same_index[k]) != '0;
        full = 1'b0;
        for (int n = 0; n < LANES; n++) begin
          full = full || (delimiters[n] && count[j] <= 8'(n));
        end
        if (local_target[k][j] && delimiter[k]) begin
          local_error[j] = local_error[j] || full;
          local_and[j] = local_and[j] & (local_started[j] ? local_member[j] : '1);
          local_member[j] = index_bit[k];
          local_started[j] = 1'b1;
          recent = '0;
          recent[k] = 1'b1;
          delimiters = delimiters << 1;
        end else if (local_target[k][j]) begin
          local_error[j] = local_error[j] || !local_started[j] || repeated;
          local_member[j] = local_member[j] | index_bit[k];
          recent[k] = 1'b1;
        end
      end
      local_remaining[j] = count[j];
      local_settled[j] = 1'b0;
      for (int n = 0; n <= LANES; n++) begin
        if (delimiters[n]) begin
          local_remaining[j] = count[j] - 8'(n);
          local_settled[j] = count[j] == 8'(n);
        end
      end
    end
  end

  // Close levels: held ones when a field pops them or the message ends, the beat's own when a later field pops
  // them or the message ends. Each close queues one deferred check.
  logic [LEVELS-1:0] held_closes;
  logic [LANES-1:0]  local_closes;

  always_comb begin
    for (int p = 0; p < LEVELS; p++) begin
      held_closes[p] = level_valid[p] && (!held[LANES][p] || beat_last);
      close_valid[p] = beat_valid && held_closes[p];
      close_group[p] = level_group[p];
      close_parent[p] = level_parent[p];
      close_count[p] = level_count[p];
      close_mask[p] = held_and[p] & (held_started[p] ? held_member[p] : '1);
    end
    for (int j = 0; j < LANES; j++) begin
      local_closes[j] = local_closed[j] || (local_alive[j] && beat_last);
      close_valid[LEVELS + j] = beat_valid && opened[j] && local_closes[j];
      close_group[LEVELS + j] = opens[j];
      close_parent[LEVELS + j] = group[j];
      close_count[LEVELS + j] = count[j];
      close_mask[LEVELS + j] = local_and[j] & (local_started[j] ? local_member[j] : '1);
    end
  end

  assign unopened = beat_valid ? count_tag & ~opened : '0;

  // Collect the beat's group errors
  logic beat_error;

  assign beat_error = no_match != '0
                      || fourth != '0
                      || held_error != '0
                      || (held_closes & ~held_settled) != '0
                      || local_error != '0
                      || (local_closes & ~local_settled) != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_error <= 1'b0;
    end else if (beat_valid) begin
      group_error <= failed_before || beat_error;
    end
  end

  // Place the surviving levels
  logic [LEVELS-1:0]            keep_held;
  logic [LEVELS-1:0][LANES-1:0] take_local;
  logic [LEVELS-1:0]            valid_next;

  always_comb begin
    for (int p = 0; p < LEVELS; p++) begin
      keep_held[p] = held[LANES][p] && !beat_last;
      for (int j = 0; j < LANES; j++) begin
        take_local[p][j] = opened[j] && local_alive[j] && position[j][p] && !beat_last;
      end
      valid_next[p] = keep_held[p] || take_local[p] != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level_valid <= '0;
    end else if (beat_valid) begin
      level_valid <= valid_next;
    end
  end

  logic clk_level;

  fxd_clock_gate u_gate_level (
    .clk         (clk),
    .enable      (beat_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_level)
  );

  for (genvar p = 0; p < LEVELS; p++) begin : g_level
    logic [5:0]  group_next;
    logic [5:0]  parent_next;
    logic [7:0]  count_next;
    logic [7:0]  remaining_next;
    logic        started_next;
    logic [47:0] member_next;
    logic [47:0] and_next;

    always_comb begin
      group_next = keep_held[p] ? level_group[p] : '0;
      parent_next = keep_held[p] ? level_parent[p] : '0;
      count_next = keep_held[p] ? level_count[p] : '0;
      remaining_next = keep_held[p] ? held_remaining[p] : '0;
      started_next = keep_held[p] && held_started[p];
      member_next = keep_held[p] ? held_member[p] : '0;
      and_next = keep_held[p] ? held_and[p] : '0;
      for (int j = 0; j < LANES; j++) begin
        group_next = group_next | (take_local[p][j] ? opens[j] : '0);
        parent_next = parent_next | (take_local[p][j] ? group[j] : '0);
        count_next = count_next | (take_local[p][j] ? count[j] : '0);
        remaining_next = remaining_next | (take_local[p][j] ? local_remaining[j] : '0);
        started_next = started_next || (take_local[p][j] && local_started[j]);
        member_next = member_next | (take_local[p][j] ? local_member[j] : '0);
        and_next = and_next | (take_local[p][j] ? local_and[j] : '0);
      end
    end

    always_ff @(posedge clk_level) begin
      level_group[p] <= group_next;
      level_parent[p] <= parent_next;
      level_count[p] <= count_next;
      level_remaining[p] <= remaining_next;
      level_started[p] <= started_next;
      level_member[p] <= member_next;
      level_and[p] <= and_next;
    end
  end

endmodule
