// Message-type table

module fxd_msg_type_table
  import fxd_pkg::*;
(
  input  logic          clk,
  input  logic          scan_en,
  input  logic          read,
  input  logic [6:0]    addr,
  input  table_access_t access,
  output logic [63:0]   rdata
);

  logic       enable;
  logic       write;
  logic [6:0] address;

  // Let the register port win, and hold the macro idle in scan
  assign enable = (read || access.enable) && !scan_en;
  assign write = access.enable && access.write && !scan_en;
  assign address = access.enable ? access.row[6:0] : addr;

  fakeram7_128x64 u_macro (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (access.wdata[63:0]),
    .rd_out  (rdata)
  );

endmodule
