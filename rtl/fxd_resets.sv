// Reset distribution

module fxd_resets (
  input  logic clk_core,
  input  logic clk_csr,
  input  logic rst_core_n,
  input  logic rst_csr_n,
  output logic core_rst_n,
  output logic csr_rst_n,
  output logic csr_rst_core_n,
  output logic config_rst_n
);

  // Core reset in the core domain
  fxd_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_pin_n (rst_core_n),
    .rst_n     (core_rst_n)
  );

  // Register-port reset in its own domain
  fxd_reset_sync u_csr_reset (
    .clk       (clk_csr),
    .rst_pin_n (rst_csr_n),
    .rst_n     (csr_rst_n)
  );

  // Register-port reset in the core domain, for the core half of the handshake
  fxd_reset_sync u_csr_reset_core (
    .clk       (clk_core),
    .rst_pin_n (rst_csr_n),
    .rst_n     (csr_rst_core_n)
  );

  // Configuration is initialized only while both resets are asserted together
  assign config_rst_n = core_rst_n | csr_rst_core_n;

endmodule
