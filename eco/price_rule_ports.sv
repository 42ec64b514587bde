// Price rule on the nets of the base netlist

module fxd_price_rule_ports
  import fxd_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  core_reset,

  // Control-pipe registers, each at its QN pin
  input  logic                  l1_valid_n,
  input  logic                  l1_first_n,
  input  logic                  l2_valid_n,
  input  logic                  l2_first_n,
  input  logic                  l2_last_n,

  // Lane L1 registers, each at its QN pin
  input  logic [LANES-1:0]       lane_valid_n,
  input  logic [LANES-1:0][16:0] lane_tag_n,
  input  logic [LANES-1:0][7:0]  lane_first_byte_n,
  input  logic [LANES-1:0]       lane_length_one_n,

  // Dictionary outputs and the lane's way compare
  input  logic [LANES-1:0][1:0]  lane_way_hit,
  input  logic [LANES-1:0][1:0]  lane_way_spare,
  input  logic [LANES-1:0][1:0][5:0] lane_way_group,

  // Reason of the G2 register, low four bits (the upper two are always zero)
  input  logic [3:0]             reason_next,
  output logic [3:0]             reason_patched
);

  beat_ctl_t    ctl_l1;
  beat_ctl_t    ctl_l2;
  lane_lookup_t lookup_l2 [LANES];
  logic         price_missing;

  // Restore the true values of the register outputs
  always_comb begin
    ctl_l1 = '0;
    ctl_l1.valid = !l1_valid_n;
    ctl_l1.first = !l1_first_n;
    ctl_l2 = '0;
    ctl_l2.valid = !l2_valid_n;
    ctl_l2.first = !l2_first_n;
    ctl_l2.last = !l2_last_n;
  end

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    assign lookup_l2[k].valid = !lane_valid_n[k];
    assign lookup_l2[k].tag = ~lane_tag_n[k];
    assign lookup_l2[k].first_byte = ~lane_first_byte_n[k];
    assign lookup_l2[k].length_one = !lane_length_one_n[k];
    assign lookup_l2[k].way_hit = lane_way_hit[k];
    assign lookup_l2[k].way_spare = lane_way_spare[k];
    assign lookup_l2[k].way_group = lane_way_group[k];
  end

  fxd_price_rule #(
    .LANES (LANES)
  ) u_price_rule (
    .clk           (clk),
    .rst_n         (!core_reset),
    .ctl_l1        (ctl_l1),
    .ctl_l2        (ctl_l2),
    .lookup_l2     (lookup_l2),
    .price_missing (price_missing)
  );

  // Report a missing price only where the required-tag check found no reason of its own. MISSING is the lowest
  // reason of the check, so this is the patched check's result.
  assign reason_patched = (reason_next == 4'(REASON_NONE) && price_missing) ? 4'(REASON_MISSING) : reason_next;

endmodule
