// Record assembly and staging writes

module fxd_record_builder
  import fxd_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  beat_ctl_t    ctl_g1,
  input  beat_ctl_t    ctl_g2,
  input  beat_ctl_t    ctl_e1,
  input  lane_data_t   data_g1 [LANES],
  input  logic [7:0]   msg_class_g2,

  output logic         bank_write,
  output logic [6:0]   bank_waddr,
  output logic [255:0] bank_wdata
);

  // Bytes 0 to 7 are the header, which the staging write supplies
  localparam int BODY_BYTES = RECORD_BYTES - 8;

  logic                    fill_select;
  logic                    merge_enable;
  logic                    complete;
  logic [8*BODY_BYTES-1:0] assembly [2];
  logic [8*BODY_BYTES-1:0] current;
  logic [8*BODY_BYTES-1:0] merged;
  lane_data_t              lane;
  logic [63:0]             even_data [LANES];
  logic [63:0]             odd_data [LANES];
  logic [7:0]              even_enable [LANES];
  logic [7:0]              odd_enable [LANES];
  logic [7:1]              covers [LANES];
  logic [LANES-1:0]        take [BODY_BYTES];
  logic [7:0]              lane_byte [BODY_BYTES][LANES];
  logic                    keep_old;
  logic                    win;
  logic [8*BODY_BYTES-1:0] written;
  logic [63:0]             header;
  logic                    write_first;
  logic                    write_second;

  // Fill one register while the other is written. One-beat messages never merge and a truncated message keeps
  // the select, so a message ending right after a staged one cannot touch the register being written.
  assign merge_enable = ctl_g1.valid && ctl_g1.has_slot;
  assign complete = merge_enable && ctl_g1.last && ctl_g1.framing_reason != REASON_TRUNCATED;

  assign current = assembly[fill_select];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_select <= 1'b0;
    end else if (complete) begin
      fill_select <= !fill_select;
    end
  end

  // Line each lane's window up with the even and the odd record words
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      lane = data_g1[k];
      even_data[k] = lane.slot[0] ? lane.data[127:64] : lane.data[63:0];
      odd_data[k] = lane.slot[0] ? lane.data[63:0] : lane.data[127:64];
      even_enable[k] = lane.slot[0] ? lane.byte_enable[15:8] : lane.byte_enable[7:0];
      odd_enable[k] = lane.slot[0] ? lane.byte_enable[7:0] : lane.byte_enable[15:8];
      for (int w = 1; w < 8; w++) begin
        covers[k][w] = lane.write && (lane.slot == 3'(w) || lane.slot == 3'(w - 1));
      end
    end
  end

  // Merge the beat's fields, the last lane winning each byte
  always_comb begin
    for (int j = 0; j < BODY_BYTES; j++) begin
      for (int k = 0; k < LANES; k++) begin
        if ((j / 8) % 2 == 1) begin
          take[j][k] = covers[k][j/8 + 1] && even_enable[k][j%8];
          lane_byte[j][k] = even_data[k][8*(j%8) +: 8];
        end else begin
          take[j][k] = covers[k][j/8 + 1] && odd_enable[k][j%8];
          lane_byte[j][k] = odd_data[k][8*(j%8) +: 8];
        end
      end
    end

    for (int j = 0; j < BODY_BYTES; j++) begin
      keep_old = !ctl_g1.first && take[j] == '0;
      merged[8*j +: 8] = {8{keep_old}} & current[8*j +: 8];
      for (int k = 0; k < LANES; k++) begin
        win = take[j][k];
        for (int m = 0; m < LANES; m++) begin
          if (m > k) begin
            win = win && !take[j][m];
          end
        end
        merged[8*j +: 8] = merged[8*j +: 8] | ({8{win}} & lane_byte[j][k]);
      end
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_assembly
    logic                    assembly_clk;
    logic [8*BODY_BYTES-1:0] bytes;

    fxd_clock_gate u_gate (
      .clk         (clk),
      .enable      (merge_enable && fill_select == 1'(i)),
      .test_enable (scan_en),
      .gated_clk   (assembly_clk)
    );

    always_ff @(posedge assembly_clk) begin
      bytes <= merged;
    end

    assign assembly[i] = bytes;
  end

  // Build the header from the message's control
  assign header = {ctl_g2.length, ctl_g2.message_number, 6'd0, ctl_g2.session, msg_class_g2, 1'b0, ctl_g2.msg_type};

  // Write row 2r at E1 and row 2r+1 at W2
  assign write_first = ctl_g2.valid && ctl_g2.last && ctl_g2.has_slot && ctl_g2.framing_reason != REASON_TRUNCATED;
  assign write_second = ctl_e1.valid && ctl_e1.last && ctl_e1.has_slot && ctl_e1.framing_reason != REASON_TRUNCATED;
  assign written = assembly[!fill_select];

  assign bank_write = write_first || write_second;
  assign bank_waddr = write_first ? {ctl_g2.slot, 1'b0} : {ctl_e1.slot, 1'b1};
  assign bank_wdata = write_first ? {written[191:0], header} : written[447:192];

  // Check that staged messages end at least two cycles apart
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(write_first && write_second))
        else $error("staging writes of two messages meet");
    end
  end

endmodule
