// Beat control pipeline

module fxd_control_pipe
  import fxd_pkg::*;
(
  input  logic      clk,
  input  logic      rst_n,
  input  logic      scan_en,

  input  beat_ctl_t ctl_t2,
  input  reason_e   framing_reason_l1,
  input  logic      tokenizer_idle,

  output beat_ctl_t ctl_l1,
  output beat_ctl_t ctl_l2,
  output beat_ctl_t ctl_l3,
  output beat_ctl_t ctl_g1,
  output beat_ctl_t ctl_g2,
  output beat_ctl_t ctl_e1,
  output beat_ctl_t ctl_w2,
  output logic      idle
);

  localparam int STAGES = 7;
  localparam int BITS = $bits(beat_ctl_t);

  // Chain the stages from the T2 register (stage 0) to W2 (stage 7)
  beat_ctl_t stage [STAGES+1];

  assign stage[0] = ctl_t2;

  for (genvar s = 1; s <= STAGES; s++) begin : g_stage
    logic            stage_clk;
    logic            valid_q;
    beat_ctl_t       previous;
    beat_ctl_t       next;
    logic [BITS-2:0] control_q;

    assign previous = stage[s-1];

    // Complete the framing reason on its way into L2
    if (s == 2) begin : g_framing
      always_comb begin
        next = previous;
        next.framing_reason = framing_reason_l1;
      end
    end else begin : g_copy
      assign next = previous;
    end

    fxd_clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (previous.valid),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= previous.valid;
      end
    end

    always_ff @(posedge stage_clk) begin
      control_q <= next[BITS-2:0];
    end

    assign stage[s] = {valid_q, control_q};
  end

  assign ctl_l1 = stage[1];
  assign ctl_l2 = stage[2];
  assign ctl_l3 = stage[3];
  assign ctl_g1 = stage[4];
  assign ctl_g2 = stage[5];
  assign ctl_e1 = stage[6];
  assign ctl_w2 = stage[7];

  // Report idle when no beat is in T1 to E1
  assign idle = tokenizer_idle && !ctl_t2.valid && !ctl_l1.valid && !ctl_l2.valid && !ctl_l3.valid
             && !ctl_g1.valid && !ctl_g2.valid;

endmodule
