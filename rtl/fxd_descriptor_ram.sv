// Group descriptor table

module fxd_descriptor_ram
  import fxd_pkg::*;
(
  input  logic          clk,
  input  logic          scan_en,
  input  logic          read,
  input  logic [5:0]    addr,
  input  table_access_t access,
  output logic [255:0]  rdata
);

  logic       chip_enable;
  logic       write_enable;
  logic [5:0] address;

  // Let the register port win, and keep the macro idle during scan shift
  assign chip_enable = !scan_en && (access.enable || read);
  assign write_enable = !scan_en && access.enable && access.write;
  assign address = access.enable ? access.row[5:0] : addr;

  fakeram7_64x256 u_macro (
    .clk     (clk),
    .ce_in   (chip_enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (access.wdata),
    .rd_out  (rdata)
  );

endmodule
