// Dictionary copy of one lane

module fxd_dictionary_ram
  import fxd_pkg::*;
(
  input  logic          clk,
  input  logic          scan_en,
  input  logic          read,
  input  logic [7:0]    addr,
  input  table_access_t access,
  output logic [127:0]  rdata
);

  logic       chip_enable;
  logic       write_enable;
  logic [7:0] address;

  // Give the register port priority, and keep the macro idle during scan shift
  assign chip_enable = !scan_en && (access.enable || read);
  assign write_enable = !scan_en && access.enable && access.write;
  assign address = access.enable ? access.row : addr;

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (chip_enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (access.wdata[127:0]),
    .rd_out  (rdata)
  );

endmodule
