// Register file and table access

module fxd_csr_core
  import fxd_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  csr_rst_core_n,
  input  logic                  config_rst_n,
  input  logic                  scan_en,

  input  logic                  req,
  input  logic                  req_we,
  input  logic [15:0]           req_addr,
  input  logic [31:0]           req_wdata,
  output logic                  ack,
  output logic [31:0]           ack_rdata,

  input  logic [1:0]            accepted_pulse,
  input  logic [1:0]            rejected_pulse,
  input  logic                  discard_pulse,
  input  logic [6:0]            free_slots,
  input  logic [4:0]            free_rejects,
  input  logic [5:0]            free_descriptors,
  input  logic                  ingress_idle,
  input  logic                  pipe_idle,
  input  logic                  group_idle,

  output table_access_t         dictionary_access,
  input  logic [LANES-1:0][127:0] dictionary_rdata,
  output table_access_t         descriptor_access,
  input  logic [255:0]          descriptor_rdata,
  output table_access_t         msg_type_access,
  input  logic [63:0]           msg_type_rdata,

  output logic                  quiesce,
  output logic [31:0]           seed,
  output logic [511:0]          displacement
);

  typedef enum logic [2:0] {
    STEP_IDLE = 3'd0,
    STEP_REGISTER = 3'd1,
    STEP_READ = 3'd2,
    STEP_CAPTURE = 3'd3,
    STEP_FINISH = 3'd4
  } step_e;

  logic req_sync;
  logic start;
  logic pending;
  logic acknowledge;
  logic commit;
  logic [31:0] result;
  logic [31:0] held_rdata;

  logic access_we;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;

  step_e step;

  logic in_registers;
  logic in_displacement;
  logic in_dictionary;
  logic in_descriptor;
  logic in_msg_type;
  logic in_table;
  logic [2:0] register_index;

  logic quiesce_q;
  logic quiesced_q;
  logic table_error_q;
  logic core_reset_q;
  logic [31:0] seed_q;
  logic [DISPLACEMENT_ENTRIES-1:0][7:0] displacement_q;
  logic [7:0] entry_high;
  logic [7:0] entry_low;
  logic [7:0] register_select;
  logic displacement_select;
  logic [7:0] displacement_rdata;
  logic [31:0] accepted_q;
  logic [31:0] rejected_q;
  logic [31:0] discarded_q;
  logic [31:0] credits;

  logic register_write;
  logic control_write;
  logic status_write;
  logic seed_write;
  logic displacement_write;
  logic table_error_set;
  logic [31:0] register_rdata;
  logic [31:0] config_data;
  logic seed_clk;

  logic table_read;
  logic table_write;
  logic [1:0] dictionary_copy;
  logic [2:0] word;
  logic [7:0] write_word;
  logic [7:0] descriptor_word;
  logic [7:0] result_word;
  logic [3:0][LANES-1:0] copy_word;
  logic [1:0] msg_type_word;
  logic [31:0] row_word;
  logic [255:0] row_next;
  logic [255:0] row;
  logic row_clk;

  // Synchronize the request
  fxd_sync #(
    .WIDTH (1)
  ) u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_sync)
  );

  // Capture the held access once the request is seen
  assign start = req_sync && !pending && !acknowledge;

  always_ff @(posedge clk) begin
    if (start) begin
      access_we <= req_we;
      access_addr <= req_addr;
      access_wdata <= req_wdata;
    end
  end

  // Handshake, reset only by the register-port reset so that a core reset stalls the access without losing it
  always_ff @(posedge clk) begin
    if (!csr_rst_core_n) begin
      pending <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (start) begin
        pending <= 1'b1;
      end else if (commit) begin
        pending <= 1'b0;
      end
      if (commit) begin
        acknowledge <= 1'b1;
      end else if (!req_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // Hold the read data for the front end
  always_ff @(posedge clk) begin
    if (commit) begin
      held_rdata <= result;
    end
  end

  assign ack = acknowledge;
  assign ack_rdata = held_rdata;

  // Decode the address
  assign in_registers = access_addr[15:3] == ADDR_ID[15:3];
  assign in_displacement = access_addr[15:6] == ADDR_DISPLACEMENT[15:6];
  assign in_dictionary = access_addr[15:12] == ADDR_DICTIONARY[15:12];
  assign in_descriptor = access_addr[15:9] == ADDR_DESCRIPTOR[15:9];
  assign in_msg_type = access_addr[15:8] == ADDR_MSG_TYPE[15:8];
  assign in_table = in_dictionary || in_descriptor || in_msg_type;
  assign register_index = access_addr[2:0];

  // Step through the access, held while the core is in reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= STEP_IDLE;
    end else begin
      case (step)
        STEP_IDLE: begin
          if (pending) begin
            step <= (in_table && quiesced_q) ? STEP_READ : STEP_REGISTER;
          end
        end
        STEP_REGISTER: step <= STEP_IDLE;
        STEP_READ: step <= STEP_CAPTURE;
        STEP_CAPTURE: step <= STEP_FINISH;
        default: step <= STEP_IDLE;
      endcase
    end
  end

  assign commit = step == STEP_REGISTER || step == STEP_FINISH;

  // Register writes
  assign register_write = step == STEP_REGISTER && access_we;
  assign control_write = register_write && register_select[ADDR_CONTROL[2:0]];
  assign status_write = register_write && register_select[ADDR_STATUS[2:0]];
  assign seed_write = register_write && register_select[ADDR_HASH_SEED[2:0]] && quiesced_q;
  assign displacement_write = register_write && displacement_select && quiesced_q;

  // Flag table accesses and hash writes made while traffic runs
  assign table_error_set = step == STEP_REGISTER
                           && (in_table
                               || (access_we && !quiesced_q
                                   && (displacement_select || register_select[ADDR_HASH_SEED[2:0]])));

  // Configuration, kept through either reset alone
  always_ff @(posedge clk) begin
    if (!config_rst_n) begin
      quiesce_q <= 1'b1;
    end else if (control_write) begin
      quiesce_q <= access_wdata[0];
    end
  end

  // Load the seed and each displacement entry through its own clock gate, which also opens for the reset
  assign config_data = config_rst_n ? access_wdata : '0;

  fxd_clock_gate u_seed_gate (
    .clk         (clk),
    .enable      (seed_write || !config_rst_n),
    .test_enable (scan_en),
    .gated_clk   (seed_clk)
  );

  always_ff @(posedge seed_clk) begin
    seed_q <= config_data;
  end

  for (genvar entry = 0; entry < DISPLACEMENT_ENTRIES; entry++) begin : g_displacement
    logic entry_clk;
    logic [7:0] entry_value;

    fxd_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((displacement_write && entry_high[entry / 8] && entry_low[entry % 8]) || !config_rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_value <= config_data[7:0];
    end

    assign displacement_q[entry] = entry_value;
  end

  // Sticky status, set ahead of a clear in the same cycle
  always_ff @(posedge clk) begin
    if (!config_rst_n) begin
      table_error_q <= 1'b0;
    end else if (table_error_set) begin
      table_error_q <= 1'b1;
    end else if (status_write && access_wdata[STATUS_TABLE_ERROR]) begin
      table_error_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_reset_q <= 1'b1;
    end else if (status_write && access_wdata[STATUS_CORE_RESET]) begin
      core_reset_q <= 1'b0;
    end
  end

  // Quiesced once every unit upstream of E1 is idle. The register is not reset, because a stalled table
  // access must see the block quiesced in the first cycle after a core reset.
  always_ff @(posedge clk) begin
    quiesced_q <= quiesce_q && ingress_idle && pipe_idle && group_idle;
  end

  // Counters, the first two taking up to two messages a cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted_q <= '0;
    end else begin
      accepted_q <= accepted_q + 32'(accepted_pulse);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rejected_q <= '0;
    end else begin
      rejected_q <= rejected_q + 32'(rejected_pulse);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discarded_q <= '0;
    end else if (discard_pulse) begin
      discarded_q <= discarded_q + 32'd1;
    end
  end

  assign credits = {10'd0, free_descriptors, 3'd0, free_rejects, 1'b0, free_slots};

  // Decode the held access into registered selects. The access is stable from its capture to its acknowledge,
  // and no step reads these selects before the second cycle after the capture.
  always_ff @(posedge clk) begin
    for (int index = 0; index < 8; index++) begin
      register_select[index] <= in_registers && register_index == 3'(index);
      entry_high[index] <= access_addr[5:3] == 3'(index);
      entry_low[index] <= access_addr[2:0] == 3'(index);
    end
    displacement_select <= in_displacement;
  end

  // Register read
  always_comb begin
    displacement_rdata = '0;
    for (int entry = 0; entry < DISPLACEMENT_ENTRIES; entry++) begin
      displacement_rdata = displacement_rdata
                           | ({8{entry_high[entry / 8] && entry_low[entry % 8]}} & displacement_q[entry]);
    end
  end

  always_comb begin
    register_rdata = '0;
    if (displacement_select) begin
      register_rdata[7:0] = displacement_rdata;
    end
    if (register_select[ADDR_ID[2:0]]) begin
      register_rdata = register_rdata | ID_VALUE;
    end
    if (register_select[ADDR_CONTROL[2:0]]) begin
      register_rdata[0] = quiesce_q;
    end
    if (register_select[ADDR_STATUS[2:0]]) begin
      register_rdata[STATUS_QUIESCED] = quiesced_q;
      register_rdata[STATUS_TABLE_ERROR] = table_error_q;
      register_rdata[STATUS_CORE_RESET] = core_reset_q;
    end
    if (register_select[ADDR_HASH_SEED[2:0]]) begin
      register_rdata = register_rdata | seed_q;
    end
    if (register_select[ADDR_ACCEPTED[2:0]]) begin
      register_rdata = register_rdata | accepted_q;
    end
    if (register_select[ADDR_REJECTED[2:0]]) begin
      register_rdata = register_rdata | rejected_q;
    end
    if (register_select[ADDR_DISCARDED[2:0]]) begin
      register_rdata = register_rdata | discarded_q;
    end
    if (register_select[ADDR_CREDITS[2:0]]) begin
      register_rdata = register_rdata | credits;
    end
  end

  // Table access steps
  assign table_read = step == STEP_READ;
  assign table_write = step == STEP_FINISH && access_we;

  // Select the row to merge: a write starts from copy 0, because every copy is written with the same row
  assign dictionary_copy = access_we ? 2'd0 : access_addr[11:10];
  assign word = in_descriptor ? access_addr[2:0] : in_dictionary ? {1'b0, access_addr[1:0]} : {2'b0, access_addr[0]};

  // Register the source of each word of the row, so that no select drives more than one word
  always_ff @(posedge clk) begin
    for (int index = 0; index < 8; index++) begin
      write_word[index] <= access_we && word == 3'(index);
      descriptor_word[index] <= in_descriptor && !(access_we && word == 3'(index));
      result_word[index] <= word == 3'(index);
    end
    for (int index = 0; index < 4; index++) begin
      for (int copy = 0; copy < LANES; copy++) begin
        copy_word[index][copy] <= in_dictionary && dictionary_copy == 2'(copy) && !(access_we && word == 3'(index));
      end
    end
    for (int index = 0; index < 2; index++) begin
      msg_type_word[index] <= in_msg_type && !(access_we && word == 3'(index));
    end
  end

  // Merge the write data into the row read
  always_comb begin
    for (int index = 0; index < 8; index++) begin
      row_next[32 * index +: 32] = ({32{write_word[index]}} & access_wdata)
                                   | ({32{descriptor_word[index]}} & descriptor_rdata[32 * index +: 32]);
    end
    for (int index = 0; index < 4; index++) begin
      for (int copy = 0; copy < LANES; copy++) begin
        row_next[32 * index +: 32] = row_next[32 * index +: 32]
                                     | ({32{copy_word[index][copy]}} & dictionary_rdata[copy][32 * index +: 32]);
      end
    end
    for (int index = 0; index < 2; index++) begin
      row_next[32 * index +: 32] = row_next[32 * index +: 32]
                                   | ({32{msg_type_word[index]}} & msg_type_rdata[32 * index +: 32]);
    end
  end

  // Capture the row in the cycle after the read
  fxd_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (step == STEP_CAPTURE),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row <= row_next;
  end

  // Result of the access
  always_comb begin
    row_word = '0;
    for (int index = 0; index < 8; index++) begin
      row_word = row_word | ({32{result_word[index]}} & row[32 * index +: 32]);
    end
  end

  assign result = (step == STEP_FINISH) ? row_word : register_rdata;

  // Table ports, all four dictionary copies together
  assign dictionary_access.enable = (table_read || table_write) && in_dictionary;
  assign dictionary_access.write = table_write;
  assign dictionary_access.row = access_addr[9:2];
  assign dictionary_access.wdata = row;

  assign descriptor_access.enable = (table_read || table_write) && in_descriptor;
  assign descriptor_access.write = table_write;
  assign descriptor_access.row = {2'b0, access_addr[8:3]};
  assign descriptor_access.wdata = row;

  assign msg_type_access.enable = (table_read || table_write) && in_msg_type;
  assign msg_type_access.write = table_write;
  assign msg_type_access.row = {1'b0, access_addr[7:1]};
  assign msg_type_access.wdata = row;

  // Configuration outputs
  assign quiesce = quiesce_q;
  assign seed = seed_q;
  assign displacement = displacement_q;

endmodule
