// Register port front end

module fxd_csr_front (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        csr_req,
  input  logic        csr_we,
  input  logic [15:0] csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic [31:0] csr_rdata,

  output logic        req,
  output logic        req_we,
  output logic [15:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack,
  input  logic [31:0] ack_rdata
);

  logic launch;
  logic request;
  logic acknowledged;
  logic ack_sync;
  logic start;
  logic ack_rise;

  // Synchronize the core's acknowledge
  fxd_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk (clk),
    .d   (ack),
    .q   (ack_sync)
  );

  assign start = csr_req && !launch && !request && !acknowledged;
  assign ack_rise = request && ack_sync && !acknowledged;

  // Hold the access for the core
  always_ff @(posedge clk) begin
    if (start) begin
      req_we <= csr_we;
      req_addr <= csr_addr;
      req_wdata <= csr_wdata;
    end
  end

  // Raise the request a cycle after the capture, so that the held access has settled before the core selects it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      launch <= 1'b0;
      request <= 1'b0;
    end else begin
      launch <= start;
      if (launch) begin
        request <= 1'b1;
      end else if (acknowledged && !csr_req) begin
        request <= 1'b0;
      end
    end
  end

  // Follow the core's acknowledge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledged <= 1'b0;
    end else if (ack_rise) begin
      acknowledged <= 1'b1;
    end else if (!request && !ack_sync) begin
      acknowledged <= 1'b0;
    end
  end

  // Capture the held read data
  always_ff @(posedge clk) begin
    if (ack_rise) begin
      csr_rdata <= ack_rdata;
    end
  end

  assign req = request;
  assign csr_ack = acknowledged;

endmodule
