// Funen-FXD testbench

module fxd_tb;
  import fxd_model_pkg::*;
  import fxd_pkg::SCAN_CHAINS;

  localparam logic [31:0] ID_VALUE = 32'h4658_4401;
  localparam logic [31:0] CREDITS_IDLE = 32'h0020_1040;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL = 16'h0001;
  localparam logic [15:0] ADDR_STATUS = 16'h0002;
  localparam logic [15:0] ADDR_HASH_SEED = 16'h0003;
  localparam logic [15:0] ADDR_ACCEPTED = 16'h0004;
  localparam logic [15:0] ADDR_REJECTED = 16'h0005;
  localparam logic [15:0] ADDR_DISCARDED = 16'h0006;
  localparam logic [15:0] ADDR_CREDITS = 16'h0007;
  localparam logic [15:0] ADDR_DISPLACEMENT = 16'h0100;
  localparam logic [15:0] ADDR_DICTIONARY = 16'h1000;
  localparam logic [15:0] ADDR_DESCRIPTORS = 16'h2000;
  localparam logic [15:0] ADDR_MESSAGE_TYPES = 16'h3000;

  localparam int STATUS_QUIESCED = 1;
  localparam int STATUS_TABLE_ERROR = 2;
  localparam int STATUS_CORE_RESET = 4;

  // Ports
  logic                   clk_core = 0;
  logic                   clk_csr = 0;
  logic                   rst_core_n = 0;
  logic                   rst_csr_n = 0;
  logic [127:0]           rx_data = '0;
  logic [3:0]             rx_empty = '0;
  logic                   rx_start = 0;
  logic                   rx_end = 0;
  logic [9:0]             rx_session = '0;
  logic                   rx_valid = 0;
  logic                   rx_ready;
  logic [255:0]           rec_data;
  logic                   rec_last;
  logic                   rec_valid;
  logic                   rec_ready = 0;
  logic [47:0]            rej_event;
  logic                   rej_valid;
  logic                   rej_ready = 0;
  logic                   csr_req = 0;
  logic                   csr_we = 0;
  logic [15:0]            csr_addr = '0;
  logic [31:0]            csr_wdata = '0;
  logic                   csr_ack;
  logic [31:0]            csr_rdata;
  logic                   scan_en = 0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  fxd dut (
    .clk_core   (clk_core),
    .clk_csr    (clk_csr),
    .rst_core_n (rst_core_n),
    .rst_csr_n  (rst_csr_n),
    .rx_data    (rx_data),
    .rx_empty   (rx_empty),
    .rx_start   (rx_start),
    .rx_end     (rx_end),
    .rx_session (rx_session),
    .rx_valid   (rx_valid),
    .rx_ready   (rx_ready),
    .rec_data   (rec_data),
    .rec_last   (rec_last),
    .rec_valid  (rec_valid),
    .rec_ready  (rec_ready),
    .rej_event  (rej_event),
    .rej_valid  (rej_valid),
    .rej_ready  (rej_ready),
    .csr_req    (csr_req),
    .csr_we     (csr_we),
    .csr_addr   (csr_addr),
    .csr_wdata  (csr_wdata),
    .csr_ack    (csr_ack),
    .csr_rdata  (csr_rdata),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Clocks
  real core_period_ns = 1.176;
  real csr_period_ns = 10.0;
  string test_name = "workload";
  int unsigned seed = 1;

  initial begin
    #0.01;
    forever #(core_period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #0.37;
    forever #(csr_period_ns / 2.0) clk_csr = ~clk_csr;
  end

  // Bench state
  int unsigned random_state = 32'h1234_5678;
  int errors = 0;
  longint unsigned cycle = 0;
  realtime core_edge_ns = 0;

  // Beats waiting for the ingress, and the one offered
  typedef struct {
    logic [127:0] data;
    logic [3:0]   empty;
    bit           start;
    bit           last;
    logic [9:0]   session;
    int           gap;
    int           intent;
  } beat_t;

  beat_t tx_queue[$];
  beat_t presented;
  bit tx_hold = 0;
  bit idle_noise = 1;
  bit empty_noise = 0;
  int gap_percent = 0;
  int gap_longest = 0;

  // Expected outcomes
  typedef struct {
    bit [511:0] record;
    int         number;
    longint     last_cycle;
  } expected_record_t;

  expected_record_t expected_records[$];
  bit [47:0] expected_events[int];
  int event_order[$];
  int expected_accepted = 0;
  int expected_rejected = 0;
  int expected_discarded = 0;
  int reason_count[16];
  int messages_done = 0;
  bytes_t message_bytes[int];
  int messages_shown = 0;

  // Message being taken at the ingress
  bit in_message = 0;
  bytes_t current_bytes;
  int current_session;
  int current_number;
  int current_intent;
  longint current_last_cycle;
  int next_number = 0;

  // Throughput and latency
  longint first_transfer = -1;
  longint last_transfer = 0;
  realtime first_transfer_ns = 0;
  realtime last_transfer_ns = 0;
  longint transferred_beats = 0;
  longint transferred_bytes = 0;
  longint stalled_cycles = 0;
  int max_latency = 0;
  int latency_samples = 0;
  bit measure_latency = 0;

  // Record and event receivers
  int rec_ready_percent = 100;
  bit rec_half = 0;
  bit [255:0] rec_low;
  bit rec_first_seen = 0;
  bit rec_waiting = 0;
  bit [256:0] rec_held;
  bit rec_stop_after_first = 0;
  int rec_taken = 0;
  int rej_ready_percent = 100;
  bit rej_waiting = 0;
  bit [47:0] rej_held;
  // Outside a core reset rej_event keeps its value while rej_valid is 0 (interface, section Streaming ports)
  bit rej_offered = 0;
  bit [47:0] rej_last;
  int rej_taken = 0;

  // Resets, quiesce and the register port
  int core_reset_cycles = 0;
  bit quiesce_on = 1;
  int csr_reset_cycles = 0;
  bit csr_ack_before = 0;
  int csr_acks = 0;
  int table_writes = 0;

`ifdef FXD_ECO
  // Message starts taken in the cycle after the previous message's last beat
  int adjacent_starts = 0;
  bit previous_last = 0;

`endif
  // Message bodies used by several tests
  string base = "34=1|49=S|56=T|52=X|11=ORD1|55=IBM|54=1|60=T|38=100|40=1|";
  bytes_t required_d = text("34=7|49=S|56=T|52=X|11=ORD1|55=IBM|54=1|60=T|38=100|40=1|");

  class bench;

    // Random numbers of the bench's own, the same on every simulator
    static function int unsigned random32();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 17;
      random_state ^= random_state << 5;
      return random_state;
    endfunction

    static function int below(int n);
      if (n <= 1)
        return 0;
      return int'(random32() % n);
    endfunction

    static function int between(int low, int high);
      return low + below(high - low + 1);
    endfunction

    static function bit chance(int percent);
      return below(100) < percent;
    endfunction

    // Failures and progress
    static function void fail(string what);
      errors++;
      if (errors <= 25)
        $display("BENCH FAIL: [cycle %0d] %s", cycle, what);
    endfunction

    static function void note(string what);
      $display("fxd_tb: %s", what);
    endfunction

    // Ingress monitor
    static function void finish_message(bit truncated);
      outcome_t o = predict(current_bytes, current_session, current_number, truncated);
      in_message = 0;
      messages_done++;
      reason_count[o.reason]++;
      message_bytes[current_number] = current_bytes;
      if (current_intent >= 0 && o.reason != current_intent)
        fail($sformatf("bench: message %0d was written to give %s, the model gives %s: %s", current_number,
                       reason_name(current_intent), reason_name(o.reason), show(current_bytes)));
      if (o.accepted) begin
        expected_record_t r;
        r.record = o.record;
        r.number = current_number;
        r.last_cycle = current_last_cycle;
        expected_records.push_back(r);
        expected_accepted++;
      end else begin
        if (expected_events.exists(current_number))
          fail($sformatf("bench: message number %0d still has an event outstanding", current_number));
        expected_events[current_number] = o.event_word;
        expected_rejected++;
        if (o.reason != GROUP_CHECK)
          event_order.push_back(current_number);
      end
    endfunction

    static function void ingress_transfer(beat_t b);
      int valid_bytes = b.last ? 16 - int'(b.empty) : 16;
`ifdef FXD_ECO
      if (b.start && previous_last && last_transfer == longint'(cycle) - 1)
        adjacent_starts++;
      previous_last = b.last;
`endif
      transferred_beats++;
      transferred_bytes += valid_bytes;
      if (first_transfer < 0) begin
        first_transfer = longint'(cycle);
        first_transfer_ns = $realtime;
      end
      last_transfer = longint'(cycle);
      last_transfer_ns = $realtime;
      if (b.start) begin
        if (in_message)
          finish_message(1);
        in_message = 1;
        current_bytes.delete();
        current_session = int'(b.session);
        current_number = next_number;
        current_intent = b.intent;
        next_number = (next_number + 1) % 65536;
      end else if (!in_message) begin
        expected_discarded++;
        return;
      end
      for (int i = 0; i < valid_bytes; i++)
        current_bytes.push_back(b.data[8*i +: 8]);
      current_last_cycle = longint'(cycle);
      if (b.last)
        finish_message(0);
    endfunction

    // Offload engine
    // Queue one message as beats; cut keeps only its first beats, so the next start truncates it
    static task send(bytes_t msg, int intent = -1, int session = -1, int cut = 0);
      int beats = (msg.size() + 15) / 16;
      int sent = cut > 0 ? cut : beats;
      int s = session >= 0 ? session : below(1024);
      if (beats == 0)
        beats = 1;
      for (int k = 0; k < sent; k++) begin
        beat_t b;
        b.start = k == 0;
        b.last = cut == 0 && k == beats - 1;
        b.empty = '0;
        if (b.last)
          b.empty = 4'(beats * 16 - msg.size());
        else if (empty_noise)
          b.empty = 4'(random32());
        b.session = 10'(s);
        b.intent = k == 0 ? (cut > 0 ? TRUNCATED : intent) : -1;
        b.gap = gap_percent > 0 && chance(gap_percent) ? between(1, gap_longest) : 0;
        for (int i = 0; i < 16; i++) begin
          int position = 16 * k + i;
          if (position < msg.size())
            b.data[8*i +: 8] = msg[position];
          else
            b.data[8*i +: 8] = 8'(random32() % 4 == 0 ? 1 : random32());
        end
        tx_queue.push_back(b);
      end
    endtask

    // Queue a beat that belongs to no message
    static task send_stray(bit last = 0, int gap = 0);
      beat_t b;
      b.start = 0;
      b.last = last;
      b.empty = 4'(random32());
      b.session = 10'(random32());
      b.intent = -1;
      b.gap = gap;
      b.data = {random32(), random32(), random32(), random32()};
      for (int i = 0; i < 16; i += 5)
        b.data[8*i +: 8] = 8'h01;
      tx_queue.push_back(b);
    endtask

    static function void drop_partial_message();
      while (tx_queue.size() > 0 && !tx_queue[0].start)
        void'(tx_queue.pop_front());
    endfunction

    // Scoreboard
    static function void show_message(int number);
      if (message_bytes.exists(number) && messages_shown < 8) begin
        messages_shown++;
        $display("  message %0d: %s", number, show(message_bytes[number]));
      end
    endfunction

    static function void matched(int number);
      if (message_bytes.exists(number))
        message_bytes.delete(number);
    endfunction

    static function void compare_record(bit [511:0] seen);
      expected_record_t e;
`ifdef FXD_ECO
      int number = int'(seen[47:32]);
      if (expected_events.exists(number) && (expected_records.size() == 0 || expected_records[0].number != number))
      begin
        fail($sformatf("record for message %0d, which the model rejects as %s", number,
                       reason_name(int'(expected_events[number][31:26]))));
        show_message(number);
        expected_events.delete(number);
        foreach (event_order[i])
          if (event_order[i] == number) begin
            event_order.delete(i);
            break;
          end
        return;
      end
`endif
      if (expected_records.size() == 0) begin
        fail($sformatf("record with no message to match: number %0d", int'(seen[47:32])));
        return;
      end
      e = expected_records.pop_front();
      if (seen != e.record) begin
        string diff = "";
        for (int i = 0; i < 64; i++)
          if (seen[8*i +: 8] != e.record[8*i +: 8])
            diff = {diff, $sformatf(" byte %0d %02h/%02h", i, seen[8*i +: 8], e.record[8*i +: 8])};
        fail($sformatf("record of message %0d differs (seen/expected):%s", e.number, diff));
        show_message(e.number);
      end
      matched(e.number);
    endfunction

    static function void check_event(bit [47:0] ev);
      int number = int'(ev[15:0]);
      if (!expected_events.exists(number)) begin
        string why = "no such message";
        foreach (expected_records[i])
          if (expected_records[i].number == number)
            why = "the model accepts it";
        fail($sformatf("event %h (%s) for message %0d, but %s", ev, reason_name(int'(ev[31:26])), number, why));
        show_message(number);
        return;
      end
      if (ev != expected_events[number]) begin
        fail($sformatf("event of message %0d: seen %h (%s), expected %h (%s)", number, ev,
                       reason_name(int'(ev[31:26])), expected_events[number],
                       reason_name(int'(expected_events[number][31:26]))));
        show_message(number);
      end
      matched(number);
      if (int'(expected_events[number][31:26]) != GROUP_CHECK) begin
        if (event_order.size() > 0 && event_order[0] != number)
          fail($sformatf("event of message %0d left before that of message %0d", number, event_order[0]));
        foreach (event_order[i])
          if (event_order[i] == number) begin
            event_order.delete(i);
            break;
          end
      end
      expected_events.delete(number);
    endfunction

    // Register port
    // One four-phase access; done is 0 when a register-port reset cut it off
    static task csr_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                           output logic [31:0] read_data, output bit done);
      int waited = 0;
      done = 0;
      read_data = '0;
      @(posedge clk_csr);
      while (csr_ack || !rst_csr_n) begin
        @(posedge clk_csr);
        if (++waited > 2000) begin
          fail("register port: csr_ack never fell");
          return;
        end
      end
      csr_we <= write;
      csr_addr <= address;
      csr_wdata <= data;
      csr_req <= 1;
      waited = 0;
      forever begin
        @(posedge clk_csr);
        if (!rst_csr_n) begin
          csr_req <= 0;
          return;
        end
        if (csr_ack)
          break;
        if (++waited > 3000) begin
          fail($sformatf("register port: no acknowledge for %s of %04h", write ? "write" : "read", address));
          csr_req <= 0;
          return;
        end
      end
      read_data = csr_rdata;
      csr_req <= 0;
      waited = 0;
      forever begin
        @(posedge clk_csr);
        if (!rst_csr_n)
          return;
        if (!csr_ack)
          break;
        if (++waited > 3000) begin
          fail("register port: csr_ack stayed high");
          return;
        end
      end
      done = 1;
    endtask

    static task csr_write(logic [15:0] address, logic [31:0] data);
      logic [31:0] unused;
      bit done;
      csr_access(1, address, data, unused, done);
      if (!done)
        fail($sformatf("register write to %04h did not complete", address));
    endtask

    static task csr_read(logic [15:0] address, output logic [31:0] data);
      bit done;
      csr_access(0, address, '0, data, done);
      if (!done)
        fail($sformatf("register read of %04h did not complete", address));
    endtask

    static task csr_expect(logic [15:0] address, logic [31:0] expected, string what,
                           logic [31:0] mask = '1);
      logic [31:0] data;
      csr_read(address, data);
      if ((data & mask) != (expected & mask))
        fail($sformatf("%s (%04h): read %08h, expected %08h", what, address, data & mask, expected & mask));
    endtask

    static task set_quiesce(bit on);
      if (!on)
        quiesce_on = 0;
      csr_write(ADDR_CONTROL, {31'b0, on});
      if (on)
        quiesce_on = 1;
    endtask

    static task wait_quiesced();
      logic [31:0] status;
      for (int i = 0; i < 200; i++) begin
        csr_read(ADDR_STATUS, status);
        if (status[0])
          return;
      end
      fail("STATUS.QUIESCED never rose");
    endtask

    // Message-type rows written over the register port at least once. The table is an SRAM with no reset, so a
    // row that was never written holds no known value and is not read back.
    static bit message_type_loaded [128];

    // Table loading from the model's shadow
    static task load_tables(bit all_descriptor_words = 0);
      int rows = 0;
      for (int r = 0; r < 128; r++)
        if (message_type_dirty[r]) begin
          for (int w = 0; w < 2; w++)
            csr_write(ADDR_MESSAGE_TYPES + 16'(2 * r + w), message_types[r][32*w +: 32]);
          message_type_dirty[r] = 0;
          message_type_loaded[r] = 1;
          table_writes += 2;
        end
      for (int r = 0; r < 64; r++)
        if (descriptor_dirty[r]) begin
          for (int w = 0; w < (all_descriptor_words ? 8 : 2); w++)
            csr_write(ADDR_DESCRIPTORS + 16'(8 * r + w), descriptors[r][32*w +: 32]);
          descriptor_dirty[r] = 0;
          table_writes += all_descriptor_words ? 8 : 2;
        end
      for (int r = 0; r < 256; r++)
        if (dictionary_dirty[r]) begin
          bit [127:0] row = {dictionary[r][1], dictionary[r][0]};
          for (int w = 0; w < 4; w++)
            csr_write(ADDR_DICTIONARY + 16'(4 * r + w), row[32*w +: 32]);
          dictionary_dirty[r] = 0;
          table_writes += 4;
          rows++;
        end
      csr_write(ADDR_HASH_SEED, hash_seed);
      for (int i = 0; i < 64; i++)
        if (displacement_dirty[i]) begin
          csr_write(ADDR_DISPLACEMENT + 16'(i), {24'b0, displacement[i]});
          displacement_dirty[i] = 0;
          table_writes++;
        end
      note($sformatf("tables loaded: %0d dictionary rows, seed %08h, %0d table writes so far", rows, hash_seed,
                     table_writes));
    endtask

    // Resets
    static task power_up();
      rst_core_n = 0;
      rst_csr_n = 0;
      repeat (6) @(posedge clk_csr);
      #1.3;
      rst_csr_n = 1;
      rst_core_n = 1;
      hash_seed = '0;
      for (int i = 0; i < 64; i++) begin
        displacement[i] = '0;
        displacement_dirty[i] = 0;
      end
      quiesce_on = 1;
      forget_messages();
      repeat (20) @(posedge clk_core);
    endtask

    static function void forget_messages();
      message_bytes.delete();
      expected_records.delete();
      expected_events.delete();
      event_order.delete();
      in_message = 0;
      next_number = 0;
      expected_accepted = 0;
      expected_rejected = 0;
      expected_discarded = 0;
    endfunction

    // Core reset alone; the bench's receivers and the offload engine are reset with it
    static task core_reset(int csr_cycles = 6, bit keep_tail = 0);
      @(posedge clk_core);
      #0.2;
      rst_core_n = 0;
      forget_messages();
      repeat (csr_cycles) @(posedge clk_csr);
      if (!keep_tail)
        drop_partial_message();
      @(posedge clk_core);
      #0.2;
      rst_core_n = 1;
    endtask

    // Wait until every expected record and event has been seen
    static task drain(int limit = 40000);
      int waited = 0;
      while (tx_queue.size() > 0 || rx_valid || expected_records.size() > 0 || expected_events.num() > 0) begin
        @(posedge clk_core);
        if (++waited > limit) begin
          fail($sformatf("drain: %0d beats unsent, %0d records and %0d events outstanding (rx_ready %b)",
                         tx_queue.size(), expected_records.size(), expected_events.num(), rx_ready));
          foreach (expected_events[n]) begin
            fail($sformatf("  outstanding event of message %0d: %h (%s)", n, expected_events[n],
                           reason_name(int'(expected_events[n][31:26]))));
            break;
          end
          if (expected_records.size() > 0)
            fail($sformatf("  outstanding record of message %0d", expected_records[0].number));
          $display("BENCH FAIL: %0d errors in test %s, stopped because the block stopped", errors, test_name);
          $finish;
        end
      end
      repeat (40) @(posedge clk_core);
    endtask

    static task check_counters(string when);
      csr_expect(ADDR_ACCEPTED, expected_accepted, {"ACCEPTED ", when});
      csr_expect(ADDR_REJECTED, expected_rejected, {"REJECTED ", when});
      csr_expect(ADDR_DISCARDED, expected_discarded, {"DISCARDED ", when});
    endtask

    static task check_idle(string when);
      rec_ready_percent = 100;
      rej_ready_percent = 100;
      tx_hold = 0;
      drain();
      if (in_message)
        fail($sformatf("bench: a message is still open %s", when));
      csr_expect(ADDR_CREDITS, CREDITS_IDLE, {"CREDITS when idle ", when});
      check_counters(when);
    endtask

    static task finish_run();
      string tally = "";
      check_idle("at the end");
      repeat (100) @(posedge clk_core);
      if (expected_records.size() != 0 || expected_events.num() != 0)
        fail("outputs left over at the end");
      for (int r = 0; r < 14; r++)
        if (reason_count[r] > 0)
          tally = {tally, $sformatf(" %s %0d", reason_name(r), reason_count[r])};
      note($sformatf("%0d messages:%s; %0d records and %0d events taken", messages_done, tally, rec_taken,
                     rej_taken));
      $display("FIGURE cycles %0d", cycle);
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
      $finish;
    endtask

    // Message building
    static function bytes_t field(int tag, bytes_t value);
      bytes_t q = decimal(tag);
      q.push_back("=");
      q = {q, value};
      q.push_back(SOH);
      return q;
    endfunction

    static function bytes_t field_text(int tag, string value);
      return field(tag, text(value));
    endfunction

    static function bytes_t letters(int n);
      bytes_t q;
      string alphabet = "ABCDEFGHIJKLMNOPQRSTUVWXYZabcdefghijklmnopqrstuvwxyz0123456789-_.:/ ";
      for (int i = 0; i < n; i++)
        q.push_back(byte'(alphabet[below(alphabet.len())]));
      return q;
    endfunction

    // Any bytes but SOH, '=' and high bytes included
    static function bytes_t any_bytes(int n);
      bytes_t q;
      for (int i = 0; i < n; i++) begin
        byte unsigned b = 8'(between(2, 255));
        if (chance(5))
          b = "=";
        q.push_back(b);
      end
      return q;
    endfunction

    static function bytes_t digits(int n);
      bytes_t q;
      for (int i = 0; i < n; i++)
        q.push_back(byte'("0" + below(10)));
      if (n > 1 && q[0] == "0")
        q[0] = "1";
      return q;
    endfunction

    static function bytes_t timestamp();
      bytes_t q = digits(8);
      q.push_back("-");
      q = {q, digits(2)};
      q.push_back(":");
      q = {q, digits(2)};
      q.push_back(":");
      q = {q, digits(2)};
      q.push_back(".");
      q = {q, digits(3)};
      return q;
    endfunction

    // A number that fits its window: up to 12 - d integer digits and d fraction digits
    static function bytes_t number_in_range(int decimals, int longest = 16);
      bytes_t q;
      int d = decimals > 8 ? 8 : decimals;
      int integer_digits = between(0, 12 - d);
      int fraction_digits = between(0, d);
      if (integer_digits + fraction_digits == 0)
        integer_digits = 1;
      if (chance(20))
        q.push_back("-");
      for (int i = 0; i < integer_digits; i++)
        q.push_back(byte'("0" + below(10)));
      if (fraction_digits > 0 || chance(10)) begin
        q.push_back(".");
        for (int i = 0; i < fraction_digits; i++)
          q.push_back(byte'("0" + below(10)));
      end
      while (q.size() > longest)
        void'(q.pop_front());
      if (q.size() == 0 || q[0] == "." && q.size() == 1)
        q = text("7");
      if (q[0] == "." && q.size() >= 2 && q[1] == ".")
        q = text("7");
      foreach (q[i])
        if (q[i] == "-" && i != 0)
          q[i] = "5";
      return q;
    endfunction

    static function bytes_t pick_char(string choices);
      bytes_t q;
      q.push_back(byte'(choices[below(choices.len())]));
      return q;
    endfunction

    // Order-entry dictionary
    static function int class_of(int mt);
      case (mt)
        "D": return 1;
        "F": return 2;
        "G": return 3;
        "q": return 4;
        default: return 9;
      endcase
    endfunction

    static function bit [63:0] order_entry(int mt, int tag);
      bit [63:0] e;
      e = '0;
      case (tag)
        34: e = make_entry(mt, tag, NUMBER, 0, 0, 0, 0, 0, 0);
        49: e = make_entry(mt, tag, SKIP, 0, 0, 0, 0, 0, 1);
        56: e = make_entry(mt, tag, SKIP, 0, 0, 0, 0, 0, 2);
        52: e = make_entry(mt, tag, SKIP, 0, 0, 0, 0, 0, 3);
        43: e = make_entry(mt, tag, CHAR, 0, 0, 0, 0, 0, 4);
        97: e = make_entry(mt, tag, CHAR, 0, 1, 0, 0, 0, 5);
        122: e = make_entry(mt, tag, SKIP, 0, 0, 0, 0, 0, 6);
        50: e = make_entry(mt, tag, STRING8, 0, 0, 0, 0, 0, 7);
        11: e = make_entry(mt, tag, STRING16, 0, 16, 0, 0, 0, 8);
        1: e = make_entry(mt, tag, SKIP, 0, 0, 0, 0, 0, 9);
        21: e = make_entry(mt, tag, CHAR, 0, 43, 0, 0, 0, 10);
        18: e = make_entry(mt, tag, SKIP, 0, 0, 0, 0, 0, 11);
        110: e = make_entry(mt, tag, NUMBER, 0, 0, 0, 0, 0, 12);
        111: e = make_entry(mt, tag, NUMBER, 0, 0, 0, 0, 0, 13);
        55: e = make_entry(mt, tag, STRING8, 0, 32, 0, 0, 0, 14);
        48: e = make_entry(mt, tag, SKIP, 0, 0, 0, 0, 0, 15);
        22: e = make_entry(mt, tag, CHAR, 0, 2, 0, 0, 0, 16);
        207: e = make_entry(mt, tag, SKIP, 0, 0, 0, 0, 0, 17);
        54: e = make_entry(mt, tag, CHAR, 0, 40, 0, 0, 0, 18);
        60: e = make_entry(mt, tag, SKIP, 0, 0, 0, 0, 0, 19);
        38: e = make_entry(mt, tag, NUMBER, 0, 8, 0, 0, 0, 20);
        40: e = make_entry(mt, tag, CHAR, 0, 41, 0, 0, 0, 21);
        44: e = make_entry(mt, tag, NUMBER, 4, 48, 0, 0, 0, 22);
        99: e = make_entry(mt, tag, NUMBER, 4, 56, 0, 0, 0, 23);
        15: e = make_entry(mt, tag, SKIP, 0, 0, 0, 0, 0, 24);
        59: e = make_entry(mt, tag, CHAR, 0, 42, 0, 0, 0, 25);
        126: e = make_entry(mt, tag, SKIP, 0, 0, 0, 0, 0, 26);
        432: e = make_entry(mt, tag, SKIP, 0, 0, 0, 0, 0, 27);
        58: e = make_entry(mt, tag, SKIP, 0, 0, 0, 0, 0, 28);
        528: e = make_entry(mt, tag, CHAR, 0, 44, 0, 0, 0, 29);
        581: e = make_entry(mt, tag, CHAR, 0, 45, 0, 0, 0, 30);
        453: e = make_entry(mt, tag, NUMBER, 0, 0, 0, 1, 0, 31);
        78: e = make_entry(mt, tag, NUMBER, 0, 0, 0, 3, 0, 32);
        386: e = make_entry(mt, tag, NUMBER, 0, 0, 0, 6, 0, 33);
        41: e = make_entry(mt, tag, STRING16, 0, 32, 0, 0, 0, 34);
        37: e = make_entry(mt, tag, SKIP, 0, 0, 0, 0, 0, 35);
        530: e = make_entry(mt, tag, CHAR, 0, 8, 0, 0, 0, 36);
        460: e = make_entry(mt, tag, NUMBER, 0, 0, 0, 0, 0, 37);
        461: e = make_entry(mt, tag, STRING8, 0, 48, 0, 0, 0, 38);
        // Parties and their sub-IDs
        448: e = make_entry(mt, tag, STRING16, 0, 0, 1, 0, 1, 0);
        447: e = make_entry(mt, tag, CHAR, 0, 0, 1, 0, 0, 1);
        452: e = make_entry(mt, tag, NUMBER, 0, 0, 1, 0, 0, 2);
        802: e = make_entry(mt, tag, NUMBER, 0, 0, 1, 2, 0, 3);
        523: e = make_entry(mt, tag, STRING16, 0, 0, 2, 0, 1, 0);
        803: e = make_entry(mt, tag, NUMBER, 0, 0, 2, 0, 0, 1);
        // Allocations, nested parties and their sub-IDs
        79: e = make_entry(mt, tag, STRING16, 0, 0, 3, 0, 1, 0);
        80: e = make_entry(mt, tag, NUMBER, 2, 0, 3, 0, 0, 1);
        539: e = make_entry(mt, tag, NUMBER, 0, 0, 3, 4, 0, 2);
        524: e = make_entry(mt, tag, STRING16, 0, 0, 4, 0, 1, 0);
        525: e = make_entry(mt, tag, CHAR, 0, 0, 4, 0, 0, 1);
        538: e = make_entry(mt, tag, NUMBER, 0, 0, 4, 0, 0, 2);
        804: e = make_entry(mt, tag, NUMBER, 0, 0, 4, 5, 0, 3);
        545: e = make_entry(mt, tag, STRING16, 0, 0, 5, 0, 1, 0);
        805: e = make_entry(mt, tag, NUMBER, 0, 0, 5, 0, 0, 1);
        // Trading sessions, a group in new orders and top-level fields in mass cancels
        336: e = mt == "q" ? make_entry(mt, tag, SKIP, 0, 0, 0, 0, 0, 39)
                        : make_entry(mt, tag, STRING8, 0, 0, 6, 0, 1, 0);
        625: e = mt == "q" ? make_entry(mt, tag, SKIP, 0, 0, 0, 0, 0, 40)
                        : make_entry(mt, tag, STRING8, 0, 0, 6, 0, 0, 1);
        default: e = '0;
      endcase
      // Record layouts that differ from the new order's
      if (mt == "G" && tag inside {54, 40, 59, 21, 528, 581})
        e[31:26] = 6'(tag == 54 ? 0 : 1);
      if (mt == "G" && tag == 55)
        e[31:26] = 6'd56;
      if (mt == "G" && tag == 99)
        e[38:36] = 3'(SKIP);
      if (mt == "F" && tag == 55)
        e[31:26] = 6'd48;
      if (mt == "F" && tag == 54)
        e[31:26] = 6'd56;
      if (mt == "q" && tag == 54)
        e[31:26] = 6'd56;
`ifdef FXD_ECO
      // Mark the order type and price of new orders and replaces
      if (mt inside {"D", "G"} && tag inside {40, 44})
        e[6] = 1;
`endif
      return e;
    endfunction

    static function bit [47:0] index_mask(int tags[$]);
      bit [47:0] m = '0;
      foreach (tags[i]) begin
        bit [63:0] e = order_entry("D", tags[i]);
        m[int'(e[12:7])] = 1;
      end
      return m;
    endfunction

    static function void required_tags(int mt, ref int tags[$]);
      tags = '{34, 49, 56, 52, 11, 60};
      case (mt)
        "D": tags = {tags, 55, 54, 38, 40};
        "F": tags = {tags, 41, 55, 54};
        "G": tags = {tags, 41, 55, 54, 38, 40};
        "q": tags = {tags, 530};
        default: ;
      endcase
    endfunction

    // Keys of one message type; level 0 has no groups, 1 adds them, 2 is the whole set
    static function void order_keys(int mt, int level, ref bit [63:0] keys[$]);
      int tags[$];
      required_tags(mt, tags);
      case (mt)
        "D": begin
          tags = {tags, 44, 99, 59, 58, 1, 21};
          if (level >= 1)
            tags = {tags, 453, 448, 447, 452, 802, 523, 803, 78, 79, 80, 539, 524, 525, 538, 804, 545, 805,
                    386, 336, 625};
          if (level >= 2)
            tags = {tags, 18, 110, 111, 48, 22, 207, 15, 126, 432, 528, 581};
        end
        "G": begin
          tags = {tags, 44, 59, 58, 1, 37};
          if (level >= 1)
            tags = {tags, 453, 448, 447, 452, 802, 523, 803};
          if (level >= 2)
            tags = {tags, 21, 18, 48, 22, 99, 15};
        end
        "F": begin
          tags = {tags, 38, 58, 37};
          if (level >= 1)
            tags = {tags, 453, 448, 447, 452};
          if (level >= 2)
            tags = {tags, 1, 48, 22};
        end
        "q": begin
          tags = {tags, 55, 54, 58};
          if (level >= 2)
            tags = {tags, 48, 22, 460, 461, 336, 625};
        end
        default: ;
      endcase
      if (level >= 2)
        tags = {tags, 43, 97, 122, 50};
      foreach (tags[i])
        keys.push_back(order_entry(mt, tags[i]));
    endfunction

    static function void order_tables(int types[$]);
      foreach (types[i]) begin
        int tags[$];
        required_tags(types[i], tags);
        set_message_type(types[i], make_message_type(class_of(types[i]), index_mask(tags)));
      end
      set_descriptor(1, make_descriptor(0, 10, 48'b101));
      set_descriptor(2, make_descriptor(1, 5, 48'b11));
      set_descriptor(3, make_descriptor(0, 10, 48'b11));
      set_descriptor(4, make_descriptor(3, 5, 48'b1));
      set_descriptor(5, make_descriptor(4, 5, 48'b11));
      set_descriptor(6, make_descriptor(0, 4, 48'b1));
    endfunction

    static function void place_or_fail(bit [63:0] keys[$], bit [31:0] first_seed);
      if (!place_keys(keys, first_seed))
        fail($sformatf("bench: no seed placed %0d keys", keys.size()));
    endfunction

    // Order-entry message bodies
    static function bytes_t header_fields();
      bytes_t q;
      q = {field(34, digits(between(1, 7))), field(49, letters(between(1, 10))), field(56, letters(between(1, 10))),
           field(52, timestamp())};
      return q;
    endfunction

    static function bytes_t parties(int count, bit sub_ids);
      bytes_t q = field(453, decimal(count));
      for (int i = 0; i < count; i++) begin
        q = {q, field(448, letters(between(1, 16)))};
        if (chance(50))
          q = {q, field(447, pick_char("BCDP"))};
        q = {q, field(452, decimal(between(1, 99)))};
        if (sub_ids) begin
          int n = between(0, 2);
          q = {q, field(802, decimal(n))};
          for (int j = 0; j < n; j++)
            q = {q, field(523, letters(between(1, 12))), field(803, decimal(between(1, 30)))};
        end
      end
      return q;
    endfunction

    static function bytes_t allocations(int count, int depth);
      bytes_t q = field(78, decimal(count));
      for (int i = 0; i < count; i++) begin
        q = {q, field(79, letters(between(1, 16))), field(80, number_in_range(2))};
        if (depth >= 2) begin
          int n = between(1, 2);
          q = {q, field(539, decimal(n))};
          for (int j = 0; j < n; j++) begin
            q = {q, field(524, letters(between(1, 10)))};
            if (chance(50))
              q = {q, field(525, pick_char("BCD"))};
            if (depth >= 3) begin
              int k = between(1, 2);
              q = {q, field(804, decimal(k))};
              for (int m = 0; m < k; m++)
                q = {q, field(545, letters(between(1, 8))), field(805, decimal(between(1, 40)))};
            end
          end
        end
      end
      return q;
    endfunction

    static function bytes_t sessions(int count);
      bytes_t q = field(386, decimal(count));
      for (int i = 0; i < count; i++) begin
        q = {q, field(336, letters(between(1, 8)))};
        if (chance(40))
          q = {q, field(625, letters(between(1, 8)))};
      end
      return q;
    endfunction

    // A valid order; level as for order_keys
    static function bytes_t order_body(int mt, int level);
      bytes_t q = header_fields();
      bytes_t order_type;
      q = {q, field(11, letters(between(1, 16)))};
      if (mt inside {"F", "G"})
        q = {q, field(41, letters(between(1, 16)))};
      if (mt != "q" || chance(50))
        q = {q, field(55, letters(between(1, 8))), field(54, pick_char("12"))};
      q = {q, field(60, timestamp())};
      if (mt inside {"D", "G"}) begin
        order_type = pick_char("1234");
        q = {q, field(38, number_in_range(0, 10)), field(40, order_type)};
        if (order_type[0] inside {"2", "4"} || mt == "G")
          q = {q, field(44, number_in_range(4))};
        if (mt == "D" && order_type[0] inside {"3", "4"})
          q = {q, field(99, number_in_range(4))};
        if (chance(50))
          q = {q, field(59, pick_char("0136"))};
      end
      if (mt == "F" && chance(50))
        q = {q, field(38, number_in_range(0, 10))};
      if (mt == "q")
        q = {q, field(530, pick_char("1234567"))};
      if (mt != "D" && mt != "q" && chance(40))
        q = {q, field(37, letters(between(1, 20)))};
      if (chance(30))
        q = {q, field(58, any_bytes(between(1, 40)))};
      if (mt == "D" && chance(30))
        q = {q, field(1, letters(between(1, 12)))};
      if (level >= 1 && mt != "q") begin
        if (chance(50))
          q = {q, parties(between(1, 3), mt != "F")};
        if (mt == "D" && chance(40))
          q = {q, allocations(between(1, 2), between(1, 3))};
        if (mt == "D" && chance(30))
          q = {q, sessions(between(1, 3))};
      end
      if (level >= 2) begin
        if (mt == "q" && chance(50))
          q = {q, field(460, decimal(between(1, 13))), field(461, letters(6)), field(336, letters(3))};
        if (mt == "D" && chance(50))
          q = {q, field(528, pick_char("AGP")), field(581, pick_char("13")), field(110, decimal(between(1, 999)))};
        if (chance(40))
          q = {q, field(43, pick_char("YN")), field(97, pick_char("YN")), field(122, timestamp())};
        if (chance(40))
          q = {q, field(50, letters(between(1, 8)))};
      end
      return q;
    endfunction

    static function bytes_t order(int mt, int level = 0);
      bytes_t t;
      t.push_back(byte'(mt));
      return frame(t, order_body(mt, level));
    endfunction

    static function int any_type();
      case (below(4))
        0: return "D";
        1: return "F";
        2: return "G";
        default: return "q";
      endcase
    endfunction

    // Types as a mask: 1 new order, 2 cancel, 4 replace, 8 mass cancel
    static task send_orders(int count, int level = 0, int types = 15);
      for (int i = 0; i < count; i++) begin
        int mt;
        do
          mt = any_type();
        while (!types[mt == "D" ? 0 : mt == "F" ? 1 : mt == "G" ? 2 : 3]);
        send(order(mt, level), 0);
      end
    endtask

    static task start_traffic();
      set_quiesce(0);
    endtask

    // Frame with chosen framing values; an empty string gives the right one
    static function bytes_t build(string begin_string, string body_length, bytes_t msg_type, bytes_t body,
                                  string checksum);
      bytes_t q;
      bytes_t counted = text("35=");
      counted = {counted, msg_type};
      counted.push_back(SOH);
      counted = {counted, body};
      q = {text("8="), text(begin_string == "" ? "FIX.4.4" : begin_string), text("|9=")};
      q = {q, body_length == "" ? decimal(counted.size()) : text(body_length)};
      q.push_back(SOH);
      q = {q, counted};
      q = {q, text("10="), checksum == "" ? three_digits(byte_sum(q)) : text(checksum)};
      q.push_back(SOH);
      return q;
    endfunction

    static function bytes_t type_of(int mt);
      bytes_t q;
      q.push_back(byte'(mt));
      return q;
    endfunction

    // Frame head, a filler field 58 and tail as a new order, the tail's last byte at byte last of its beat
    static function bytes_t framed_to(bytes_t head, bytes_t tail, int last);
      for (int pad = 1; pad <= 40; pad++) begin
        bytes_t q = frame(type_of("D"), {head, field(58, letters(pad)), tail});
        if ((q.size() - 8) % 16 == last)
          return q;
      end
      fail("bench: no filler length puts the tail in place");
      return frame(type_of("D"), {head, tail});
    endfunction

    static function bytes_t d_text(string body);
      return frame_text("D", body);
    endfunction

    // Put one more key into a free way of its row under the loaded seed
    static function bit insert_key(bit [63:0] entry);
      int row = dictionary_row(int'(entry[62:56]), int'(entry[55:39]));
      for (int way = 0; way < 2; way++)
        if (!dictionary[row][way][63]) begin
          set_dictionary_way(row, way, entry);
          return 1;
        end
      return 0;
    endfunction

    static task send_text(string body, int intent, string mt = "D");
      send(frame_text(mt, body), intent);
    endtask

    static task wait_cycles(int n);
      repeat (n) @(posedge clk_core);
    endtask

    // Sustained workload
    static task test_workload();
      bit [63:0] keys[$];
      int types[$] = '{"D", "F", "G", "q"};
      longint span;
      real beats_per_cycle;
      foreach (types[i])
        order_keys(types[i], 0, keys);
      order_tables(types);
      place_or_fail(keys, 32'h0000_2024);
      load_tables();
      start_traffic();
      note("sending 420 orders back to back with both egress ports ready");
      first_transfer = -1;
      transferred_beats = 0;
      transferred_bytes = 0;
      measure_latency = 1;
      send_orders(420);
      drain();
      measure_latency = 0;
      span = last_transfer - first_transfer + 1;
      beats_per_cycle = real'(transferred_beats) / real'(span);
      note($sformatf("%0d beats and %0d bytes in %0d cycles, %0d records timed", transferred_beats,
                     transferred_bytes, span, latency_samples));
      $display("FIGURE ingress_gbps %0.2f", beats_per_cycle * 128.0 / core_period_ns);
      $display("FIGURE payload_gbps %0.2f", real'(transferred_bytes) * 8.0 / (real'(span) * core_period_ns));
      $display("FIGURE latency_cycles %0d", max_latency);
      $display("FIGURE traffic_start_ns %0.1f", first_transfer_ns);
      $display("FIGURE traffic_end_ns %0.1f", last_transfer_ns);
      if (transferred_beats != span)
        note($sformatf("the ingress waited %0d cycles", span - transferred_beats));
    endtask

    // Reject reasons
    static function void reject_tables();
      bit [63:0] keys[$];
      int types[$] = '{"D", "F"};
      foreach (types[i])
        order_keys(types[i], 1, keys);
      keys.push_back(make_entry("D", 9705, NUMBER, 0, 0, 5, 7, 0, 2));
      keys.push_back(make_entry("D", 9706, CHAR, 0, 0, 7, 0, 1, 0));
      keys.push_back(make_entry("D", 9710, NUMBER, 0, 0, 0, 2));
      keys.push_back(make_entry("D", 9720, NUMBER, 0, 0, 0, 9));
      keys.push_back(make_entry("D", 9721, CHAR, 0, 0, 9, 0, 1, 0));
      order_tables(types);
      set_descriptor(7, make_descriptor(5, 5, 48'b1));
      set_descriptor(9, make_descriptor(0, 5, 48'b1, 0));
      set_message_type("Z", '0);
      set_message_type("A", '0);
      set_message_type("0", '0);
      place_or_fail(keys, 32'h0000_0101);
    endfunction

    static task test_rejects();
      bytes_t m;
      int required[$];
      reject_tables();
      load_tables();
      start_traffic();
      gap_percent = 20;
      gap_longest = 3;

      note("TRUNCATED and SHORT");
      send(order("D", 1), TRUNCATED, -1, 1);
      send(order("D", 1), 0);
      send(order("D", 1), TRUNCATED, -1, 3);
      send(text("8=FIX.4.4|9=5|35"), SHORT);
      send(order("F", 1), TRUNCATED, -1, 2);
      send(order("F", 1), 0);
      send(text("X"), SHORT);
      send(text("8=FIX.4.4|"), SHORT);
      send(text("||||||||||||||||"), SHORT);
      send(order("D", 1), TRUNCATED, -1, 1);
      send(text("8=FIX"), SHORT);
      send(order("D", 1), 0);

      note("SYNTAX");
      send_text({base, "=5|"}, SYNTAX);
      send_text({base, "5a=5|"}, SYNTAX);
      send_text({base, " 38=5|"}, SYNTAX);
      send_text({base, "000038=5|"}, SYNTAX);
      send_text({base, "123456=5|"}, SYNTAX);
      send_text({base, "38|"}, SYNTAX);
      send_text({base, "58=|"}, SYNTAX);
      send_text({base, "1=a|2=b|3=c|4|5=e|6=f|"}, SYNTAX);
      send_text({base, "||||||||||||||||||||||||||||||||58=x|"}, SYNTAX);
      m = d_text(base);
      void'(m.pop_back());
      send(m, SYNTAX);
      m = d_text(base);
      m = {m, text("58=x")};
      send(m, SYNTAX);
      send_text({"34=1|=|", base}, SYNTAX);

      note("HEADER");
      send(text("9=56|8=FIX.4.4|35=D|34=1|49=S|56=T|52=X|11=ORD1|55=IBM|54=1|60=T|38=100|40=1|10=000|"), HEADER);
      send(text("8=FIX.4.4|9=51|34=1|49=S|56=T|52=X|11=ORD1|55=IBM|54=1|60=T|38=100|40=1|10=000|"), HEADER);
      send(build("FIX.4.2", "", type_of("D"), text(base), ""), HEADER);
      send(build("FIX.4.44", "", type_of("D"), text(base), ""), HEADER);
      send(build("FIX4.4", "", type_of("D"), text(base), ""), HEADER);
      send(build("fix.4.4", "", type_of("D"), text(base), ""), HEADER);
      send(text("8=FIX.4.4|9=5|35=D|"), HEADER);
      send(text("8=FIX.4.4|9=5|35=D|49=S|"), HEADER);
      m = d_text(base);
      m = {m, text("58=x|")};
      send(m, HEADER);
      send_text({base, "8=FIX.4.4|"}, HEADER);
      send_text({base, "9=12|"}, HEADER);
      send_text({base, "10=123|58=x|"}, HEADER);
      send_text({base, "35=D|"}, HEADER);
      send_text({base, "0009=5|"}, HEADER);

      note("BODY_LENGTH");
      send(frame_text("D", base, 1), BODY_LENGTH);
      send(frame_text("D", base, -1), BODY_LENGTH);
      send(frame_text("D", base, 100), BODY_LENGTH);
      send(build("", "000062", type_of("D"), text(base), ""), BODY_LENGTH);
      send(build("", "5a", type_of("D"), text(base), ""), BODY_LENGTH);
      send(build("", "-62", type_of("D"), text(base), ""), BODY_LENGTH);
      send(build("", "00062", type_of("D"), text(base), ""), 0);

      note("CHECKSUM");
      send(frame_text("D", base, 0, 1), CHECKSUM);
      send(frame_text("D", base, 0, -1), CHECKSUM);
      send(build("", "", type_of("D"), text(base), "12"), CHECKSUM);
      send(build("", "", type_of("D"), text(base), "0123"), CHECKSUM);
      send(build("", "", type_of("D"), text(base), "1a3"), CHECKSUM);
      send(build("", "", type_of("D"), text(base), "999"), CHECKSUM);

      note("MSG_TYPE");
      send(build("", "", text("DD"), text(base), ""), MSG_TYPE);
      send(build("", "", text("Z"), text(base), ""), MSG_TYPE);
      send(build("", "", text("A"), text(base), ""), MSG_TYPE);
      send(build("", "", text("0"), text(base), ""), MSG_TYPE);
      m.delete();
      m.push_back(8'hc4);
      send(build("", "", m, text(base), ""), MSG_TYPE);

      note("MsgType values of 2 to 16 bytes in the first two lanes");
      for (int width = 2; width <= 5; width++)
        for (int length = 2; length <= 16; length++) begin
          bytes_t kind = {type_of("D"), letters(length - 1)};
          bytes_t counted = decimal(4 + length + text(base).size());
          while (counted.size() < width)
            counted.push_front("0");
          send(build("", show(counted), kind, text(base), ""), MSG_TYPE);
        end

      note("UNKNOWN_TAG");
      send_text({base, "9999=1|"}, UNKNOWN_TAG);
      send_text({base, "41=X|"}, UNKNOWN_TAG);
      send_text({base, "0=1|"}, UNKNOWN_TAG);
      send_text({base, "453=1|448=A|452=1|9999=1|"}, UNKNOWN_TAG);
      send_text({base, "44=1.23456|9999=1|"}, UNKNOWN_TAG);

      note("VALUE");
      send_text({base, "59=12|"}, VALUE);
      send_text({"34=1|49=S|56=T|52=X|11=ORD1|55=ABCDEFGHI|54=1|60=T|38=100|40=1|"}, VALUE);
      send_text({"34=1|49=S|56=T|52=X|11=ABCDEFGHIJKLMNOPQ|55=IBM|54=1|60=T|38=100|40=1|"}, VALUE);
      send_text({base, "44=1a|"}, VALUE);
      send_text({base, "44=1.2.3|"}, VALUE);
      send_text({base, "44=-|"}, VALUE);
      send_text({base, "44=.|"}, VALUE);
      send_text({base, "44=1-|"}, VALUE);
      send_text({base, "44=--1|"}, VALUE);
      send_text({base, "44=+1|"}, VALUE);
      send_text({base, "44=123456789|"}, VALUE);
      send_text({base, "44=12345678.9999|"}, 0);
      send_text({base, "44=1.00001|"}, VALUE);
      send_text({base, "44=00000000000000001|"}, VALUE);
      send_text({"34=1|49=S|56=T|52=X|11=ORD1|55=IBM|54=1|60=T|38=1000000000000|40=1|"}, VALUE);
      send_text({"34=1|49=S|56=T|52=X|11=ORD1|55=IBM|54=1|60=T|38=100.5|40=1|"}, VALUE);
      send_text({base, "453=x|"}, VALUE);
      send_text({base, "453=256|"}, VALUE);
      send_text({base, "453=-1|"}, VALUE);
      send_text({base, "453=1.0|448=A|452=1|"}, VALUE);
      send_text({base, "453=1|448=ABCDEFGHIJKLMNOPQ|452=1|"}, VALUE);
      m = text({base, "58="});
      m = {m, any_bytes(120)};
      m.push_back(SOH);
      send(frame(type_of("D"), m), 0);

      note("DUPLICATE");
      send_text({base, "38=5|"}, DUPLICATE);
      send_text({base, "453=1|448=A|452=1|11=B|"}, DUPLICATE);
      send_text({base, "453=2|448=A|452=1|448=B|452=1|"}, 0);
      send_text({base, "59=1|58=x|59=2|"}, DUPLICATE);

      note("MISSING");
      required_tags("D", required);
      foreach (required[i]) begin
        string body = "";
        int tags[$] = '{34, 49, 56, 52, 11, 55, 54, 60, 38, 40};
        string values[$] = '{"1", "S", "T", "X", "ORD1", "IBM", "1", "T", "100", "1"};
        foreach (tags[t])
          if (tags[t] != required[i])
            body = {body, $sformatf("%0d=%s|", tags[t], values[t])};
        send_text(body, MISSING);
      end

      note("GROUP");
      send_text({base, "448=P|"}, GROUP);
      send_text({base, "453=1|448=A|452=1|448=B|452=2|"}, GROUP);
      send_text({base, "453=2|448=A|452=1|"}, GROUP);
      send_text({base, "453=1|452=1|448=A|"}, GROUP);
      send_text({base, "453=1|448=A|452=1|452=2|"}, GROUP);
      send_text({base, "78=1|79=X|80=1|539=1|524=N|804=1|545=S|805=1|9705=1|9706=X|"}, GROUP);
      send_text({base, "453=1|448=A|452=1|58=x|447=B|"}, GROUP);
      send_text({base, "453=0|448=A|"}, GROUP);
      send_text({base, "78=1|79=X|80=1|539=1|524=N|804=1|545=S|805=1|803=1|"}, GROUP);

      note("GROUP_CHECK");
      send_text({base, "9720=1|9721=X|"}, GROUP_CHECK);
      send_text({base, "9710=1|523=S|803=1|"}, GROUP_CHECK);
      send_text({base, "386=5|336=A|336=B|336=C|336=D|336=E|"}, GROUP_CHECK);
      send_text({base, "453=2|448=A|447=B|448=C|452=1|"}, GROUP_CHECK);
      send_text({base, "78=1|79=X|80=1|539=1|524=N|804=1|545=S|"}, GROUP_CHECK);
      send_text({base, "78=2|79=X|539=1|524=N|79=Y|80=1|539=1|524=N|"}, GROUP_CHECK);

      note("lowest reason of several");
      send_text({base, "44=1a|9999=1|"}, UNKNOWN_TAG);
      send(frame_text("D", {base, "=5|"}, 0, 3), SYNTAX);
      send(frame_text("D", "34=1|49=S|", 2, 3), BODY_LENGTH);
      send_text({"34=1|49=S|56=T|52=X|11=ORD1|55=IBM|54=1|60=T|38=100|", "448=A|"}, MISSING);
      send_text({base, "38=5|9720=1|9721=X|"}, DUPLICATE);
      send(build("", "", text("Z"), text({base, "9999=1|"}), "000"), CHECKSUM);

      note("beats outside messages");
      send(order("D", 1), 0);
      send_stray();
      send_stray(1);
      send_stray(0, 4);
      send(order("F", 1), 0);
      send_stray(1, 2);
      send(text("8=FIX.4.4|9=5|35"), SHORT);
      send_stray();
      send(order("F", 1), 0);
      drain();
    endtask

    // Fields
    static function void field_tables();
      bit [63:0] keys[$];
      int types[$] = '{"D"};
      order_keys("D", 0, keys);
      for (int d = 0; d < 16; d++)
        keys.push_back(make_entry("D", 9800 + d, NUMBER, d, 8 * (1 + d % 7)));
      for (int t = 1; t <= 4; t++)
        keys.push_back(make_entry("D", t + 1, CHAR, 0, 43 + t));
      keys.push_back(make_entry("D", 6, NUMBER, 0, 48));
      keys.push_back(make_entry("D", 7, STRING16, 0, 50));
      keys.push_back(make_entry("D", 3000, STRING8, 0, 60));
      keys.push_back(make_entry("D", 9900, STRING16, 0, 13));
      keys.push_back(make_entry("D", 9901, NUMBER, 2, 60));
      keys.push_back(make_entry("D", 9902, CHAR, 0, 63));
      keys.push_back(make_entry("D", 9903, STRING8, 0, 3));
      keys.push_back(make_entry("D", 9904, 5, 0, 24));
      keys.push_back(make_entry("D", 9905, 6, 0, 24));
      keys.push_back(make_entry("D", 9906, 7, 0, 24));
      keys.push_back(make_entry("D", 9907, STRING16, 0, 56));
      keys.push_back(make_entry("D", 9908, CHAR, 0, 0));
      keys.push_back(make_entry("D", 9909, STRING8, 0, 20, 0, 0, 0, 47));
      keys.push_back(make_entry("D", 9910, NUMBER, 4, 24, 0, 0, 0, 48, 1, 6'h2a));
      keys.push_back(make_entry("D", 99999, CHAR, 0, 47, 0, 0, 0, 55));
      order_tables(types);
      place_or_fail(keys, 32'h0000_3003);
    endfunction

    // A number for implied decimals d: kind 0 largest, 1 negative largest, 2 smallest step,
    // 3 integer overflow, 4 fraction overflow, 5 zeros past both ends of the window, 6 random
    static function bytes_t edge_number(int decimals, int kind);
      int d = decimals > 8 ? 8 : decimals;
      bytes_t q;
      case (kind)
        0, 1: begin
          if (kind == 1)
            q.push_back("-");
          for (int i = 0; i < 12 - d; i++)
            q.push_back("9");
          if (d > 0) begin
            q.push_back(".");
            for (int i = 0; i < d; i++)
              q.push_back("9");
          end
        end
        2: begin
          q = text(d > 0 ? "0." : "1");
          for (int i = 1; i < d; i++)
            q.push_back("0");
          if (d > 0)
            q.push_back("1");
        end
        3: begin
          q.push_back("1");
          for (int i = 0; i < 12 - d; i++)
            q.push_back("0");
        end
        4: begin
          q = text("0.");
          for (int i = 0; i < d; i++)
            q.push_back("0");
          q.push_back("1");
        end
        5: begin
          q = text("00");
          for (int i = 0; i < 12 - d; i++)
            q.push_back(byte'("1" + i % 9));
          q.push_back(".");
          for (int i = 0; i < d; i++)
            q.push_back("5");
          q.push_back("0");
        end
        default: q = number_in_range(decimals);
      endcase
      return q;
    endfunction

    // A number of exactly ten bytes: kind 0 in range, 3 integer overflow, 4 fraction overflow
    static function bytes_t lane_number(int decimals, int kind);
      int d = decimals > 8 ? 8 : decimals;
      bytes_t q;
      case (kind)
        3: begin
          q.push_back("1");
          for (int i = 0; i < 12 - d; i++)
            q.push_back("0");
          if (q.size() < 10)
            q.push_back(".");
        end
        4: begin
          q.push_back(".");
          for (int i = 0; i < d; i++)
            q.push_back("0");
          q.push_back("1");
          while (q.size() < 10)
            q.push_front("0");
        end
        default: begin
          int integer_digits = between(1, 12 - d < 9 ? 12 - d : 9);
          for (int i = 0; i < integer_digits; i++)
            q.push_back(byte'("0" + (i == 0 ? between(1, 9) : below(10))));
          q.push_back(".");
          for (int i = 0; q.size() < 10; i++)
            q.push_back(i < d ? byte'("0" + below(10)) : "0");
        end
      endcase
      while (q.size() < 10)
        q.push_back("0");
      return q;
    endfunction

    static function bytes_t field_body(int pad, int variant);
      bytes_t q = header_fields();
      q = {q, field(58, letters(pad))};
      q = {q, field(11, letters(16)), field(55, letters(8)), field(54, text("2")), field(60, timestamp())};
      q = {q, text("2=a|3=b|4=c|5=d|")};
      q = {q, field(38, number_in_range(0, 10)), field(40, text("2"))};
      q = {q, field(9800 + variant % 16, number_in_range(variant % 16))};
      q = {q, field(9800 + (variant + 5) % 16, edge_number((variant + 5) % 16, variant % 3))};
      q = {q, field(9900, letters(16)), field(9901, number_in_range(2, 10))};
      q = {q, field(9902, text("Z")), field(9903, letters(8))};
      q = {q, field(9904 + variant % 3, any_bytes(between(1, 40)))};
      q = {q, field(9907, letters(between(1, 16))), field(9908, text("Q"))};
      q = {q, field(9909, letters(between(1, 8))), field(9910, number_in_range(4))};
      q = {q, field(6, decimal(below(10))), field(7, letters(between(1, 16))), field(3000, letters(5))};
      q = {q, field(99999, text("k")), field(99999, text("m"))};
      return q;
    endfunction

    static task test_fields();
      bytes_t q;
      bytes_t required = text("34=7|49=S|56=T|52=X|11=ORD1|55=IBM|54=1|60=T|38=100|40=1|");
      field_tables();
      load_tables();
      start_traffic();

      note("every field edge at every byte of a beat");
      for (int pad = 1; pad <= 40; pad++)
        send(frame(type_of("D"), field_body(pad, pad)), 0);

      note("values over many beats");
      for (int pad = 1; pad <= 16; pad++) begin
        q = {required, field(58, any_bytes(150 + pad)), field(9900, letters(16))};
        q = {q, field(9800 + pad % 16, edge_number(pad % 16, 5)), field(9904, letters(33))};
        send(frame(type_of("D"), q), 0);
      end

      note("implied decimals at both edges of the window, back to back in one lane");
      for (int d = 0; d < 16; d++) begin
        for (int pad = 0; pad < 4; pad++) begin
          q = {required, field(58, letters(1 + pad * 4 + d % 4))};
          for (int k = 0; k < 7; k++)
            q = {q, field(9800 + (d + k * 3) % 16, edge_number((d + k * 3) % 16, k == 6 ? 6 : k % 3))};
          q = {q, field(9800 + d, edge_number(d, 5))};
          send(frame(type_of("D"), q), 0);
        end
        for (int kind = 3; kind <= 4; kind++) begin
          q = {required, field(58, letters(1 + d))};
          q = {q, field(9800 + (d + 1) % 16, edge_number((d + 1) % 16, 0))};
          q = {q, field(9800 + d, edge_number(d, kind))};
          q = {q, field(9800 + (d + 2) % 16, edge_number((d + 2) % 16, 1))};
          send(frame(type_of("D"), q), VALUE);
        end
      end

      note("numbers with other implied decimals in the same lane on consecutive beats");
      for (int round = 0; round < 16; round++) begin
        int error_at = round >= 8 ? between(0, 9) : -1;
        int prefix = 21 + required.size() + 4;
        q = {required, field(58, letters(16 - prefix % 16))};
        for (int k = 0; k < 10; k++) begin
          int d = (round * 3 + k * 5) % 16;
          int kind = k != error_at ? 0 : (round % 2 || d < 3 ? 4 : 3);
          q = {q, field(9800 + d, lane_number(d, kind))};
        end
        for (int k = 0; k < 8; k++) begin
          int d = (round + k * 7) % 16;
          string shapes[5] = '{"12", "-3", "7.", "07", ".5"};
          q = {q, field(9800 + d, text(shapes[d == 0 ? below(4) : below(5)]))};
        end
        send(frame(type_of("D"), q), error_at >= 0 ? VALUE : 0);
      end

      note("four fields in one beat, many beats in a row");
      for (int pad = 1; pad <= 16; pad++) begin
        q = {required, field(58, letters(pad))};
        for (int k = 0; k < 6; k++)
          q = {q, text("2=a|3=b|4=c|5=d|6=7|2=e|3=f|4=g|")};
        send(frame(type_of("D"), q), 0);
      end

      // In a well-formed beat the fourth lane's value is at most four bytes long, so the beat never fills its
      // upper value bytes. A string16 there stores all 16 bytes of its window, and those zeros must reach the record.
      note("short string16 values in the fourth lane");
      for (int length = 1; length <= 4; length++)
        send(framed_to(required, {text("2=a|3=b|"), field(7, letters(length))}, 15), 0);
      send(framed_to(required, {text("2=a|3=b|"), field(9900, letters(1))}, 15), 0);
      send(framed_to(required, text("2=a|3=b|4=c|9900=z|"), 15), 0);

      note("duplicate top-level fields within one beat, every pair of lanes");
      for (int first = 0; first < 4; first++)
        for (int second = first + 1; second < 4; second++) begin
          string others[4] = '{"2=b|", "3=c|", "4=d|", "5=e|"};
          bytes_t chunk;
          for (int lane = 0; lane < 4; lane++)
            chunk = {chunk, text(lane == first ? "1=a|" : lane == second ? "1=z|" : others[lane])};
          send(framed_to(required, chunk, 15), DUPLICATE);
          chunk = {text("2=b|3=c|"), text(first == 0 ? "59=1|59=2|" : "9909=a|9909=b|")};
          send(framed_to(required, chunk, 15 - second), DUPLICATE);
        end
      send(framed_to(required, text("1=a|2=b|3=c|4=d|"), 15), 0);

      note("record placement and overwrites");
      send(frame(type_of("D"), {required, text("9900=ABCDEFGHIJKLMNOP|9907=abcdefghijklmnop|9901=-1.5|")}), 0);
      send(frame(type_of("D"), {required, text("9903=HEADER|9908=H|9902=Y|9909=IDX47|")}), 0);
      send(frame(type_of("D"), {required, text("9904=ABCDEFGHIJKLMNOPQRSTUV|9905=1|9906=x|")}), 0);
      send(frame(type_of("D"), {required, text("9900=abcdefghijklmnop|9800=43|")}), 0);
      send(frame(type_of("D"), {required, text("9910=12.5|9910=-0.0001|99999=a|99999=b|")}), 0);
      send(frame(type_of("D"), {required, text("9809=1.12345678|9815=-0.00000001|9808=9999.99999999|")}), 0);
      send(frame(type_of("D"), {required, text("9809=1.123456789|")}), VALUE);
      send(frame(type_of("D"), {required, text("9800=-0|9801=-0.0|9802=.5|9803=5.|9804=0000000000001|")}), 0);

      note("leading zeros in tags, '=' and high bytes in values");
      q = text("34=7|49=S|56=T|52=X|0011=A=B=C|55=IBM|00054=1|60=T|038=100|40=1|58=");
      q = {q, any_bytes(30), text("|9900=")};
      q.push_back(8'hff);
      q.push_back(8'h80);
      q.push_back("=");
      q.push_back(8'h7f);
      q.push_back(SOH);
      send(frame(type_of("D"), q), 0);
      q = text("08=FIX.4.4|009=");
      begin
        bytes_t counted = text("035=D|");
        bytes_t head;
        counted = {counted, required};
        q = {q, decimal(counted.size())};
        q.push_back(SOH);
        q = {q, counted};
        head = q;
        q = {q, text("010="), three_digits(byte_sum(head))};
        q.push_back(SOH);
        send(q, 0);
      end
      drain();
    endtask

    // Groups
    static function void group_tables();
      bit [63:0] keys[$];
      int types[$] = '{"D", "q"};
      order_keys("D", 1, keys);
      keys.push_back(make_entry("D", 9705, NUMBER, 0, 0, 5, 7, 0, 2));
      keys.push_back(make_entry("D", 9706, CHAR, 0, 0, 7, 0, 1, 0));
      for (int t = 2; t <= 5; t++)
        keys.push_back(make_entry("D", t, NUMBER, 0, 0, 0, 8 + t));
      keys.push_back(make_entry("D", 6, CHAR, 0, 0, 10, 0, 1, 0));
      keys.push_back(make_entry("D", 7, CHAR, 0, 0, 11, 0, 1, 0));
      order_tables(types);
      set_message_type("q", make_message_type(4, '0));
      set_descriptor(7, make_descriptor(5, 5, 48'b1));
      set_descriptor(10, make_descriptor(0, 9, 48'b1));
      set_descriptor(11, make_descriptor(0, 9, 48'b1));
      set_descriptor(12, make_descriptor(0, 9, '0));
      set_descriptor(13, make_descriptor(0, 9, '0, 0));
      place_or_fail(keys, 32'h0000_4004);
    endfunction

    static task send_group_body(string body, int intent, int pad = 0);
      bytes_t q = required_d;
      if (pad > 0)
        q = {q, field(58, letters(pad))};
      q = {q, text(body)};
      send(frame(type_of("D"), q), intent);
    endtask

    // A message whose last beats hold nothing but count tags
    static function bytes_t dense_message(int pad, int beats, bit failing);
      bytes_t q = {required_d, field(58, letters(pad))};
      for (int k = 0; k < beats; k++)
        q = {q, text(failing && k == beats / 2 ? "2=0|5=0|4=0|3=0|" : "2=0|3=0|4=0|2=0|")};
      return frame(type_of("D"), q);
    endfunction

    // A group with members of index 32 to 47, and two nested below it, put in free ways
    static function void high_index_keys();
      bit [63:0] keys[$];
      keys.push_back(make_entry("D", 12, NUMBER, 0, 0, 0, 14));
      keys.push_back(make_entry("D", 13, CHAR, 0, 0, 14, 0, 1, 0));
      keys.push_back(make_entry("D", 14, SKIP, 0, 0, 14));
      for (int i = 0; i < 16; i++)
        keys.push_back(make_entry("D", 61 + i, CHAR, 0, 0, 14, 0, 0, 32 + i));
      keys.push_back(make_entry("D", 17, NUMBER, 0, 0, 14, 15, 0, 1));
      keys.push_back(make_entry("D", 18, CHAR, 0, 0, 15, 0, 1, 0));
      keys.push_back(make_entry("D", 19, SKIP, 0, 0, 15));
      keys.push_back(make_entry("D", 20, CHAR, 0, 0, 15, 0, 0, 32));
      keys.push_back(make_entry("D", 22, CHAR, 0, 0, 15, 0, 0, 47));
      keys.push_back(make_entry("D", 23, NUMBER, 0, 0, 15, 16, 0, 1));
      keys.push_back(make_entry("D", 24, CHAR, 0, 0, 16, 0, 1, 0));
      keys.push_back(make_entry("D", 25, SKIP, 0, 0, 16));
      keys.push_back(make_entry("D", 26, CHAR, 0, 0, 16, 0, 0, 32));
      keys.push_back(make_entry("D", 27, CHAR, 0, 0, 16, 0, 0, 47));
      foreach (keys[k])
        if (!insert_key(keys[k]))
          fail($sformatf("bench: no free way for tag %0d", int'(keys[k][55:39])));
      set_descriptor(14, make_descriptor(0, 9, 48'h1));
      set_descriptor(15, make_descriptor(14, 9, 48'h1_0000_0001));
      set_descriptor(16, make_descriptor(15, 9, 48'h8000_0000_0001));
    endfunction

    static task test_groups();
      longint stalls;
      group_tables();
      high_index_keys();
      load_tables();
      start_traffic();

      note("three levels and siblings after nested groups at every depth");
      send_group_body("453=1|448=A|452=1|78=1|79=X|80=1|", 0);
      send_group_body("453=1|448=A|452=1|802=1|523=S|803=1|78=1|79=X|80=1|", 0);
      send_group_body("78=1|79=X|80=1|539=1|524=N|804=1|545=S|805=1|386=1|336=T|", 0);
      send_group_body("78=2|79=X|80=1|539=1|524=N|804=1|545=S|805=1|79=Y|80=2|", 0);
      send_group_body("78=1|79=X|539=1|524=N|804=1|545=S|805=1|80=2|", 0);
      send_group_body("78=1|79=X|80=1|539=2|524=N|804=1|545=S|805=1|524=M|804=1|545=T|805=2|", 0);
      send_group_body("78=1|79=X|80=1|539=1|524=N|804=2|545=S|805=1|545=T|805=2|58=top|", 0);
      send_group_body("453=2|448=A|452=1|802=2|523=S|803=1|523=T|803=2|448=B|447=C|452=3|386=2|336=P|336=Q|", 0);
      send_group_body("453=1|448=A|452=1|802=1|523=S|803=1|447=C|", 0);
      send_group_body("78=1|79=X|80=1|539=1|524=N|804=1|545=S|805=1|453=1|448=A|452=1|802=1|523=S|803=1|", 0);
      for (int i = 0; i < 12; i++)
        send(order("D", 1), 0);

      note("count tags, delimiters and closes at every byte of a beat");
      for (int pad = 1; pad <= 17; pad++) begin
        send_group_body({"453=2|448=AB|452=1|802=1|523=S|803=1|448=CD|452=2|78=1|79=X|80=1|539=1|524=N|",
                         "804=1|545=S|805=1|386=1|336=T|1=end|"}, 0, pad);
        send_group_body("2=1|6=a|3=1|7=b|4=0|2=0|6=c|", GROUP, pad);
        send_group_body("2=1|6=a|3=1|7=b|4=0|2=2|6=c|6=d|3=0|", 0, pad);
        send_group_body("453=1|448=A|452=1|802=1|523=S|803=1|78=1|79=X|80=1|539=1|524=N|804=1|545=S|805=1|", 0,
                        pad);
      end

      note("count-tag-dense messages followed by the shortest messages");
      for (int pad = 1; pad <= 16; pad++) begin
        send(dense_message(pad, 2 + pad % 2, pad % 4 == 0), pad % 4 == 0 ? GROUP_CHECK : 0);
        send(frame_text("q", ""), 0);
        send(order("D", 1), 0);
        send(frame_text("q", ""), 0);
      end

      note("a long run of count tags backs up the deferred checks");
      drain();
      stalls = stalled_cycles;
      for (int round = 0; round < 3; round++) begin
        send(dense_message(round + 3, 40, round == 1), round == 1 ? GROUP_CHECK : 0);
        for (int k = 0; k < 3; k++) begin
          send_group_body("453=2|448=A|447=B|448=C|452=1|", GROUP_CHECK);
          send(order("D", 1), 0);
          send(frame_text("q", ""), 0);
          send_group_body("78=2|79=X|539=1|524=N|79=Y|80=1|539=1|524=N|", GROUP_CHECK);
          send_group_body("453=1|448=A|452=1|802=2|523=S|803=1|523=T|", GROUP_CHECK);
          send_group_body("453=1|448=A|452=1|", 0);
          send(text("8=FIX.4.4|9=5|35"), SHORT);
        end
      end
      drain();
      note($sformatf("the deferred checks held the ingress for %0d cycles", stalled_cycles - stalls));
      if (stalled_cycles == stalls)
        fail("count tags beyond the descriptor credits never held the ingress");

      note("member indices of 32 and more repeated in one instance, at every lane and depth");
      for (int last = 0; last < 16; last++) begin
        string opening[3] = '{"12=1|13=a|", "12=1|13=a|17=1|18=a|", "12=1|13=a|17=1|18=a|23=1|24=a|"};
        int pad_tag[3] = '{14, 19, 25};
        int member_tag[3] = '{61, 20, 26};
        int last_tag[3] = '{76, 22, 27};
        for (int i = 0; i < 16; i++) begin
          bytes_t tail = {text("12=1|13=a|"), field(61 + i, text("b")), field(14, letters(20))};
          tail = {tail, text("14=c|14=d|"), field(61 + i, text("e"))};
          send(framed_to(required_d, tail, last), GROUP);
        end
        for (int depth = 0; depth < 3; depth++)
          for (int top = 0; top < 2; top++) begin
            int tag = top ? last_tag[depth] : member_tag[depth];
            bytes_t tail = {text(opening[depth]), field(tag, text("b")), field(pad_tag[depth], letters(20))};
            tail = {tail, field(pad_tag[depth], text("c")), field(pad_tag[depth], text("d")), field(tag, text("e"))};
            send(framed_to(required_d, tail, last), GROUP);
          end
      end
      begin
        bytes_t tail = text("12=2|13=a|");
        for (int i = 0; i < 16; i++)
          tail = {tail, field(61 + i, text("b"))};
        tail = {tail, text("13=b|")};
        for (int i = 15; i >= 0; i--)
          tail = {tail, field(61 + i, text("c"))};
        send(frame(type_of("D"), {required_d, tail}), 0);
      end
      send_group_body("12=1|13=a|17=1|18=a|20=b|22=c|23=1|24=a|26=b|27=c|", 0);
      send_group_body("12=1|13=a|17=1|18=a|22=c|", GROUP_CHECK);
      send_group_body("12=1|13=a|17=1|18=a|20=b|23=2|24=a|27=c|24=b|26=d|", GROUP_CHECK);
      drain();

      note("deferred GROUP_CHECK rejects with every session bit both ways in every pending entry");
      begin
        int sessions[32];
        for (int i = 0; i < 64; i++) begin
          if (i < 32)
            sessions[i] = below(1024);
          send(frame(type_of("D"), {required_d, text("453=2|448=A|447=B|448=C|452=1|")}), GROUP_CHECK,
               i < 32 ? sessions[i] : 1023 - sessions[i - 32]);
        end
      end
      drain();
    endtask

    // Back-pressure
    static task wait_stalled(int cycles);
      int stalled = 0;
      int waited = 0;
      while (stalled < cycles && waited < 20000) begin
        @(posedge clk_core);
        waited++;
        if (rx_valid && !rx_ready)
          stalled++;
        else
          stalled = 0;
      end
      if (stalled < cycles)
        fail("the ingress never stalled");
    endtask

    static task test_backpressure();
      bit [63:0] keys[$];
      int types[$] = '{"D", "F", "G", "q"};
      foreach (types[i])
        order_keys(types[i], 0, keys);
      order_tables(types);
      set_message_type("q", make_message_type(4, '0));
      place_or_fail(keys, 32'h0000_5005);
      load_tables();
      start_traffic();

      note("records held until staging is full");
      rec_ready_percent = 0;
      for (int i = 0; i < 80; i++)
        send(i % 2 ? frame_text("q", "") : order(any_type()), 0);
      wait_stalled(300);
      csr_expect(ADDR_CREDITS, 32'h0020_1000, "CREDITS with 64 records held");
      note($sformatf("%0d records held with the ingress stalled", expected_records.size()));
      rec_ready_percent = 100;
      drain();

      note("events held until the reject queue is full");
      rej_ready_percent = 0;
      for (int i = 0; i < 30; i++) begin
        send_text(i % 3 == 0 ? base : "34=1|49=S|", i % 3 == 0 ? 0 : MISSING);
        if (i % 5 == 0)
          send(text("8=FIX"), SHORT);
      end
      wait_stalled(300);
      csr_expect(ADDR_CREDITS, 32'h0020_0040, "CREDITS with 16 events held");
      rej_ready_percent = 100;
      drain();

      note("long stretches and random back-pressure on both ports");
      gap_percent = 15;
      gap_longest = 4;
      for (int phase = 0; phase < 12; phase++) begin
        for (int i = 0; i < 25; i++) begin
          case (below(6))
            0: send_text("34=1|49=S|", MISSING);
            1: send(text("8=FIX"), SHORT);
            2: send(order(any_type()), 0, -1, between(1, 2));
            default: send(order(any_type()), 0);
          endcase
        end
        rec_ready_percent = phase % 4 == 0 ? 0 : (phase % 4 == 1 ? 30 : (phase % 4 == 2 ? 85 : 100));
        rej_ready_percent = phase % 3 == 0 ? 0 : (phase % 3 == 1 ? 50 : 100);
        wait_cycles(between(150, 500));
      end
      rec_ready_percent = 100;
      rej_ready_percent = 100;
      drain();
    endtask

    // Quiesce and table loading
    static task read_back_tables(bit dictionary_copies, bit all_descriptor_words, int row_step = 1);
      int rows = 0;
      for (int r = 0; r < 128; r++)
        if (message_types[r] != '0 || (r == "Z" && message_type_loaded[r]))
          for (int w = 0; w < 2; w++)
            csr_expect(ADDR_MESSAGE_TYPES + 16'(2 * r + w), message_types[r][32*w +: 32],
                       $sformatf("message type %0d word %0d", r, w));
      for (int r = 0; r < 64; r++)
        if (descriptors[r] != '0)
          for (int w = 0; w < (all_descriptor_words ? 8 : 2); w++)
            csr_expect(ADDR_DESCRIPTORS + 16'(8 * r + w), descriptors[r][32*w +: 32],
                       $sformatf("descriptor %0d word %0d", r, w));
      for (int r = 0; r < 256; r++)
        if (dictionary[r][0] != '0 || dictionary[r][1] != '0) begin
          bit [127:0] row = {dictionary[r][1], dictionary[r][0]};
          rows++;
          if (rows % row_step == 0)
            for (int w = 0; w < 4; w++) begin
              int copy = dictionary_copies ? (r + w) % 4 : 0;
              csr_expect(ADDR_DICTIONARY + 16'(1024 * copy + 4 * r + w), row[32*w +: 32],
                         $sformatf("dictionary copy %0d row %0d word %0d", copy, r, w));
            end
        end
      csr_expect(ADDR_HASH_SEED, hash_seed, "HASH_SEED");
      for (int i = 0; i < 64; i++)
        if (displacement[i] != 0 || i % 16 == 0)
          csr_expect(ADDR_DISPLACEMENT + 16'(i), {24'b0, displacement[i]}, $sformatf("DISPLACEMENT %0d", i));
      note($sformatf("read back the tables, %0d of %0d dictionary rows", rows / row_step, rows));
    endtask

    // Stop the offload engine after the beat holding chunk, quiesce, and read the free descriptor credits
    static task hold_after(bytes_t chunk, int start, int intent, int free_credits, string what);
      bytes_t tail = {chunk, field(1, letters(70))};
      bytes_t q = framed_to(required_d, tail, (start + tail.size() - 1) % 16);
      int hold_at = ((q.size() - 7 - tail.size()) / 16 + 1) * 16;
      send(q, intent);
      while (!(in_message && current_bytes.size() >= hold_at))
        @(posedge clk_core);
      tx_hold = 1;
      set_quiesce(1);
      wait_quiesced();
      tx_hold = 0;
      csr_expect(ADDR_CREDITS, 32'(free_credits) << 16, what, 32'h003f_0000);
      set_quiesce(0);
      drain();
    endtask

    // Start a register access at the same phase of the core clock every time, so that the core samples it a
    // fixed number of core cycles after csr_req rises
    static task align_to_core();
      realtime phase;
      do begin
        @(posedge clk_csr);
        phase = $realtime - core_edge_ns;
      end while (phase < 0.15 * core_period_ns || phase > 0.45 * core_period_ns);
    endtask

    // Hold a three-beat message at P1 behind a full reject queue, quiesce, and free the queue a chosen number
    // of cycles into a read of STATUS. Neither kind of message queues a deferred check, because the count tag
    // that ends the second follows a group error and opens no level. QUIESCED counts only beats up to E1 and
    // deferred checks, so it must rise once, and at the same cycle for both.
    static task quiesced_sweep(int earliest, int latest);
      string bodies[2] = '{"448=AAAAAAA|448=B|", "448=AAAAAAA|453=0|"};
      bit quiesced[2][int];
      for (int delay = earliest; delay <= latest; delay++)
        for (int kind = 0; kind < 2; kind++) begin
          logic [31:0] status;
          rej_ready_percent = 0;
          for (int i = 0; i < 16; i++)
            send(text("8=FIX"), SHORT);
          send(frame_text("q", bodies[kind]), GROUP);
          while (tx_queue.size() > 0 || rx_valid)
            @(posedge clk_core);
          wait_cycles(20);
          set_quiesce(1);
          align_to_core();
          fork
            csr_read(ADDR_STATUS, status);
            begin
              @(posedge csr_req);
              repeat (delay) @(posedge clk_core);
              rej_ready_percent = 100;
            end
          join
          quiesced[kind][delay] = status[0];
          drain();
          set_quiesce(0);
        end
      for (int kind = 0; kind < 2; kind++) begin
        string pattern = "";
        int first_low = -1;
        foreach (quiesced[kind][delay]) begin
          pattern = {pattern, quiesced[kind][delay] ? "1" : "0"};
          if (!quiesced[kind][delay] && first_low < 0)
            first_low = delay;
          else if (quiesced[kind][delay] && first_low >= 0)
            fail($sformatf("STATUS.QUIESCED (%s) read 1 with the queue freed %0d cycles into the read, 0 at %0d",
                           bodies[kind], delay, first_low));
          if (kind == 1 && quiesced[1][delay] != quiesced[0][delay])
            fail($sformatf("STATUS.QUIESCED with the queue freed %0d cycles into the read: %0d for %s, %0d for %s",
                           delay, quiesced[0][delay], bodies[0], quiesced[1][delay], bodies[1]));
        end
        note($sformatf("STATUS.QUIESCED (%s) with the queue freed %0d to %0d cycles into the read: %s", bodies[kind],
                       earliest, latest, pattern));
        if (first_low < 0 || quiesced[kind][earliest] == 0)
          fail("the sweep does not span the rise of STATUS.QUIESCED");
      end
    endtask

    static task test_quiesce();
      bit [63:0] keys[$];
      int types[$] = '{"D", "F"};
      int framing_tags[4] = '{8, 9, 10, 35};
      int party_tags[3] = '{453, 448, 452};
      int row;
      logic [31:0] data;
      longint beats_before;
      bit added;
      int both_tag;

      note("power-up values");
      csr_expect(ADDR_ID, ID_VALUE, "ID");
      csr_expect(ADDR_CONTROL, 32'h1, "CONTROL after power-up");
      csr_expect(ADDR_STATUS, 32'h5, "STATUS after power-up");
      csr_expect(ADDR_HASH_SEED, 32'h0, "HASH_SEED after power-up");
      csr_expect(ADDR_DISPLACEMENT, 32'h0, "DISPLACEMENT 0 after power-up");
      csr_expect(ADDR_DISPLACEMENT + 16'd63, 32'h0, "DISPLACEMENT 63 after power-up");
      check_counters("after power-up");
      csr_expect(ADDR_CREDITS, CREDITS_IDLE, "CREDITS after power-up");

      note("load every table with its spare and reserved bits set, and read it back");
      foreach (types[i])
        order_keys(types[i], 1, keys);
      foreach (keys[k])
        keys[k][6:0] = 7'(random32());
`ifdef FXD_ECO
      // Keep the order type and price marked, so that random marks elsewhere only add price entries
      foreach (keys[k])
        if (keys[k][62:56] inside {"D", "G"} && keys[k][55:39] inside {40, 44})
          keys[k][6] = 1;
`endif
      foreach (framing_tags[i])
        keys.push_back(make_entry("D", framing_tags[i], NUMBER, 0, 0, 0, 1));
      foreach (party_tags[i])
        keys.push_back(order_entry("q", party_tags[i]));
      order_tables(types);
      set_message_type("q", make_message_type(4, '0));
      set_message_type("Z", {1'b0, 7'h55, 56'(random32())});
      for (int g = 1; g <= 6; g++) begin
        bit [63:0] low = descriptors[g][63:0];
        low[62] = 1'(random32());
        set_descriptor(g, low, {random32(), random32(), random32(), random32(), random32(), random32()});
      end
      begin
        bit [63:0] mt = message_types["D"];
        mt[62:56] = 7'h2b;
        set_message_type("D", mt);
      end
      place_or_fail(keys, 32'h0000_6006);
      load_tables(1);
      read_back_tables(1, 1);

      note("addresses outside the map");
      set_descriptor(0, make_descriptor(0, 1, 48'h5a5a, 0), {6{32'h0f0f_0f0f}});
      set_message_type(0, {1'b0, 63'h1234_5678});
      load_tables(1);
      begin
        logic [15:0] unmapped[$] = '{16'h0008, 16'h00ff, 16'h0140, 16'h0fff, 16'h2200, 16'h2fff, 16'h3100,
                                     16'h4000, 16'hffff};
        foreach (unmapped[i]) begin
          csr_write(unmapped[i], 32'hdead_beef);
          csr_expect(unmapped[i], 32'h0, $sformatf("unmapped address %04h", unmapped[i]));
        end
      end
      csr_expect(ADDR_DESCRIPTORS, descriptors[0][31:0], "descriptor 0 after writes outside the map");
      csr_expect(ADDR_MESSAGE_TYPES, message_types[0][31:0], "message type 0 after writes outside the map");
      csr_expect(ADDR_DISPLACEMENT, {24'b0, displacement[0]}, "DISPLACEMENT 0 after writes outside the map");
      csr_expect(ADDR_STATUS, 32'h5, "STATUS after writes outside the map");

      note("dictionary words written in any order, and a key in both ways");
      for (int r = 0; r < 256; r++)
        if (!dictionary[r][0][63] && !dictionary[r][1][63]) begin
          row = r;
          break;
        end
      begin
        bit [127:0] value = {random32(), random32(), random32(), random32()};
        value[63] = 0;
        value[127] = 0;
        for (int w = 3; w >= 0; w--)
          csr_write(ADDR_DICTIONARY + 16'(4 * row + w), value[32*w +: 32]);
        for (int copy = 0; copy < 4; copy++)
          for (int w = 0; w < 4; w++)
            csr_expect(ADDR_DICTIONARY + 16'(1024 * copy + 4 * row + w), value[32*w +: 32],
                       "dictionary row written high word first");
        set_dictionary_way(row, 0, value[63:0]);
        set_dictionary_way(row, 1, value[127:64]);
        dictionary_dirty[row] = 0;
      end
      both_tag = 9000;
      while (dictionary[dictionary_row("D", both_tag)][0][63] || dictionary[dictionary_row("D", both_tag)][1][63])
        both_tag++;
      row = dictionary_row("D", both_tag);
      set_dictionary_way(row, 0, make_entry("D", both_tag, STRING8, 0, 56));
      set_dictionary_way(row, 1, make_entry("D", both_tag, STRING8, 0, 48));
      load_tables();
      send(frame(type_of("D"), {required_d, field(both_tag, text("WAYZERO"))}), 0);

      note("W1C and read-only status bits");
      csr_write(ADDR_STATUS, 32'h1);
      csr_expect(ADDR_STATUS, 32'h5, "STATUS after writing QUIESCED");
      csr_write(ADDR_STATUS, 32'h4);
      csr_expect(ADDR_STATUS, 32'h1, "STATUS after clearing CORE_RESET");

      note("the first beat is taken soon after QUIESCE is cleared");
      send(order("D", 1), 0);
      send_text({base, "1=ACCT|"}, 0);
      wait_cycles(20);
      beats_before = transferred_beats;
      set_quiesce(0);
      if (transferred_beats == beats_before)
        fail("no beat taken by the time CONTROL.QUIESCE=0 was acknowledged");
      drain();

      note("quiesce in mid-message with records waiting at egress");
      rec_ready_percent = 0;
      send_orders(4, 1, 3);
      send(frame(type_of("D"), {required_d, field(58, letters(300)), text("453=1|448=A|452=1|")}), 0);
      send(order("F", 1), 0);
      while (!(in_message && current_bytes.size() >= 160))
        @(posedge clk_core);
      tx_hold = 1;
      set_quiesce(1);
      wait_quiesced();
      tx_hold = 0;
      csr_expect(ADDR_STATUS, 32'h1, "STATUS while quiesced in mid-message");
      wait_cycles(50);
      if (!in_message)
        fail("the message should still be open while quiesced");
      read_back_tables(0, 0, 4);
      added = insert_key(make_entry("F", 59, CHAR, 0, 40, 0, 0, 0, 25));
      if (!added)
        note("no free way for F 59");
      load_tables();
      csr_expect(ADDR_DICTIONARY + 16'(4 * dictionary_row("F", 59)), dictionary[dictionary_row("F", 59)][0][31:0],
                 "key added while quiesced");
      set_quiesce(0);
      rec_ready_percent = 100;
      send_text("34=1|49=S|56=T|52=X|11=ORD1|41=O|55=IBM|54=1|60=T|59=3|", added ? 0 : UNKNOWN_TAG, "F");
      drain();

      note("misplaced framing tags in every lane hold no descriptor credit, though the dictionary has their keys");
      foreach (framing_tags[i])
        for (int lane = 0; lane < 4; lane++) begin
          bytes_t chunk;
          for (int k = 1; k < lane; k++)
            chunk = {chunk, text("1=a|")};
          chunk = {chunk, field(framing_tags[i], text("0"))};
          hold_after(chunk, lane > 0, HEADER, 32,
                     $sformatf("CREDITS with tag %0d in lane %0d", framing_tags[i], lane));
        end
      hold_after(text("453=0|"), 1, 0, 31, "CREDITS with a count tag's level open");

      note("STATUS.QUIESCED read at every cycle of a held message's way through the pipeline");
      quiesced_sweep(8, 26);

      note("table accesses and seed writes during traffic");
      gap_percent = 10;
      gap_longest = 3;
      send_orders(240, 1, 3);
      wait_cycles(200);
      row = dictionary_row("D", 11);
      csr_expect(ADDR_DICTIONARY + 16'(4 * row + 1), 32'h0, "dictionary read during traffic");
      csr_expect(ADDR_STATUS, 32'h2, "STATUS after a table read during traffic");
      csr_write(ADDR_STATUS, 32'h2);
      csr_expect(ADDR_STATUS, 32'h0, "STATUS after clearing TABLE_ERROR");
      csr_write(ADDR_DICTIONARY + 16'(4 * row + 1), 32'h0);
      csr_write(ADDR_DICTIONARY + 16'(4 * row + 3), 32'h0);
      csr_expect(ADDR_STATUS, 32'h2, "STATUS after a dictionary write during traffic");
      csr_write(ADDR_STATUS, 32'h2);
      csr_expect(ADDR_DESCRIPTORS + 16'(8 * 1), 32'h0, "descriptor read during traffic");
      csr_expect(ADDR_MESSAGE_TYPES + 16'(2 * "D" + 1), 32'h0, "message type read during traffic");
      csr_write(ADDR_STATUS, 32'h2);
      csr_write(ADDR_DESCRIPTORS + 16'(8 * 1 + 1), 32'h0);
      csr_expect(ADDR_STATUS, 32'h2, "STATUS after a descriptor write during traffic");
      csr_write(ADDR_STATUS, 32'h2);
      csr_write(ADDR_MESSAGE_TYPES + 16'(2 * "D" + 1), 32'h0);
      csr_expect(ADDR_STATUS, 32'h2, "STATUS after a message-type write during traffic");
      csr_write(ADDR_STATUS, 32'h2);
      csr_write(ADDR_HASH_SEED, ~hash_seed);
      csr_expect(ADDR_STATUS, 32'h2, "STATUS after a seed write during traffic");
      csr_write(ADDR_STATUS, 32'h2);
      csr_expect(ADDR_HASH_SEED, hash_seed, "HASH_SEED read during traffic");
      for (int i = 0; i < 64; i++)
        if (displacement[i] != 0) begin
          csr_write(ADDR_DISPLACEMENT + 16'(i), {24'b0, ~displacement[i]});
          csr_expect(ADDR_DISPLACEMENT + 16'(i), {24'b0, displacement[i]}, "DISPLACEMENT read during traffic");
          break;
        end
      csr_expect(ADDR_STATUS, 32'h2, "STATUS after a displacement write during traffic");
      csr_write(ADDR_STATUS, 32'h2);
      send_orders(20, 1, 3);
      drain();
      csr_expect(ADDR_STATUS, 32'h0, "STATUS at the end of traffic");

      note("tables unchanged after the refused accesses");
      set_quiesce(1);
      wait_quiesced();
      read_back_tables(0, 0, 4);
      set_quiesce(0);
      send_orders(10, 1, 3);
      drain();
    endtask

    // Full order-entry key set
    static function bytes_t full_body(int mt);
      bytes_t q = header_fields();
      q = {q, field(43, text("N")), field(97, text("N")), field(122, timestamp()), field(50, letters(5))};
      q = {q, field(11, letters(16)), field(60, timestamp()), field(58, any_bytes(20))};
      case (mt)
        "D": begin
          q = {q, field(1, letters(8)), field(21, text("1")), field(18, text("G E")), field(110, text("100"))};
          q = {q, field(111, text("50")), field(55, letters(8)), field(48, letters(12)), field(22, text("4"))};
          q = {q, field(207, text("XLON")), field(54, text("1")), field(38, text("1000"))};
          q = {q, field(40, text("4")), field(44, text("101.25")), field(99, text("100.5"))};
          q = {q, field(15, text("EUR")), field(59, text("0")), field(126, timestamp()), field(432, digits(8))};
          q = {q, field(528, text("A")), field(581, text("1"))};
          q = {q, parties(2, 1), allocations(2, 3), sessions(2)};
        end
        "G": begin
          q = {q, field(41, letters(16)), field(37, letters(10)), field(1, letters(8)), field(21, text("1"))};
          q = {q, field(18, text("G")), field(55, letters(8)), field(48, letters(12)), field(22, text("4"))};
          q = {q, field(54, text("2")), field(38, text("500")), field(40, text("2")), field(44, text("99.9999"))};
          q = {q, field(99, text("1")), field(15, text("USD")), field(59, text("1"))};
          q = {q, parties(2, 1)};
        end
        "F": begin
          q = {q, field(41, letters(16)), field(37, letters(10)), field(1, letters(8)), field(55, letters(8))};
          q = {q, field(48, letters(12)), field(22, text("4")), field(54, text("1")), field(38, text("7"))};
          q = {q, parties(1, 0)};
        end
        default: begin
          q = {q, field(530, text("7")), field(55, letters(8)), field(48, letters(12)), field(22, text("4"))};
          q = {q, field(460, text("5")), field(461, text("ESXXXX")), field(54, text("2")), field(336, text("1"))};
          q = {q, field(625, text("3"))};
        end
      endcase
      return q;
    endfunction

    static task test_keys();
      bit [63:0] keys[$];
      int types[$] = '{"D", "F", "G", "q"};
      foreach (types[i])
        order_keys(types[i], 2, keys);
`ifdef FXD_ECO
      price_rule_keys(keys);
`endif
      order_tables(types);
      place_or_fail(keys, 32'h5EED_0001);
      note($sformatf("order-entry set of %0d keys placed with seed %08h", keys.size(), hash_seed));
`ifdef FXD_ECO
      price_rule_ways();
`endif
      load_tables();
      start_traffic();
      gap_percent = 10;
      gap_longest = 2;
      for (int round = 0; round < 4; round++)
        foreach (types[i])
          send(frame(type_of(types[i]), full_body(types[i])), 0);
      send_orders(40, 2);
      drain();
`ifdef FXD_ECO
      test_price_rule();
`endif
    endtask

`ifdef FXD_ECO
    // Price rule
    static int pair_tags[4];
    static int both_tags[2];
    static int type_marked_way[2];

    static function void rule_type(int mt);
      set_message_type(mt, make_message_type(class_of(mt), '0));
    endfunction

    // Message types of the rule's own cases: E has an order type of any length and price entries whose tags
    // differ from 40 in one bit, H a marked group member, K an order type inside a group, J marked keys of the
    // framing tags. R requires all 48 indices, so that every bit of the missing term is tested beside the rule.
    static function void price_rule_keys(ref bit [63:0] keys[$]);
      int neighbours[$] = '{41, 42, 44, 32, 56, 104, 168, 296, 552, 1064, 2088, 4136, 8232, 16424, 32808, 65576};
      int party_tags[3] = '{453, 448, 452};
      int framing_tags[4] = '{8, 9, 35, 10};
      bit [63:0] e;
      keys.push_back(make_entry("E", 40, SKIP, 0, 0, 0, 0, 0, NO_INDEX, 1));
      foreach (neighbours[i])
        keys.push_back(make_entry("E", neighbours[i], SKIP, 0, 0, 0, 0, 0, NO_INDEX, 1));
      keys.push_back(make_entry("E", 7, SKIP, 0, 0));
      keys.push_back(make_entry("E", 9750, SKIP, 0, 0));
      keys.push_back(make_entry("H", 40, CHAR, 0, 41, 0, 0, 0, NO_INDEX, 1));
      e = order_entry("H", 447);
      e[6] = 1;
      keys.push_back(e);
      keys.push_back(make_entry("K", 40, CHAR, 0, 0, 1, 0, 0, 1, 1));
      foreach (party_tags[i]) begin
        keys.push_back(order_entry("H", party_tags[i]));
        keys.push_back(order_entry("K", party_tags[i]));
      end
      keys.push_back(make_entry("J", 40, CHAR, 0, 41, 0, 0, 0, NO_INDEX, 1));
      keys.push_back(make_entry("J", 9750, SKIP, 0, 0));
      foreach (framing_tags[i]) begin
        keys.push_back(make_entry("J", framing_tags[i], SKIP, 0, 0, 0, 0, 0, NO_INDEX, 1));
        keys.push_back(make_entry(0, framing_tags[i], SKIP, 0, 0, 0, 0, 0, NO_INDEX, 1));
      end
      keys.push_back(make_entry("R", 40, CHAR, 0, 41, 0, 0, 0, NO_INDEX, 1));
      for (int i = 0; i < 48; i++)
        keys.push_back(make_entry("R", 2000 + i, SKIP, 0, 0, 0, 0, 0, i));
      rule_type("E");
      rule_type("H");
      rule_type("K");
      rule_type("J");
      set_message_type("R", make_message_type(class_of("R"), '1));
    endfunction

    // Every required index of R but one, and an OrdType
    static function bytes_t all_but(int left_out, string order_type);
      bytes_t q;
      for (int i = 0; i < 48; i++)
        if (i != left_out)
          q = {q, field(2000 + i, text("v"))};
      return frame(type_of("R"), {q, text(order_type)});
    endfunction

    static function bit row_free(int row);
      return !dictionary[row][0][63] && !dictionary[row][1][63];
    endfunction

    // First tag from first whose key falls in row, or in any free row when row is negative
    static function int tag_for_row(int mt, int row, int first);
      for (int t = first; t < first + 8000; t++) begin
        int r = dictionary_row(mt, t);
        if (row < 0 ? row_free(r) : r == row)
          return t;
      end
      fail($sformatf("bench: no tag of type %c from %0d fits row %0d", mt, first, row));
      return first;
    endfunction

    // Put marked and unmarked entries side by side in free rows, so that only the way that hits gives the mark:
    // two keys in one row both ways round, one key in both ways both ways round, and OrdType in both ways of
    // two more message types
    static function void price_rule_ways();
      int next = 9760;
      string letters_left = "LMNPRSUVWXY";
      int found = 0;
      for (int k = 0; k < 2; k++) begin
        int first = tag_for_row("E", -1, next);
        int row = dictionary_row("E", first);
        int second = tag_for_row("E", row, first + 1);
        set_dictionary_way(row, 0, make_entry("E", first, SKIP, 0, 0, 0, 0, 0, NO_INDEX, k == 0));
        set_dictionary_way(row, 1, make_entry("E", second, SKIP, 0, 0, 0, 0, 0, NO_INDEX, k == 1));
        pair_tags[2 * k] = first;
        pair_tags[2 * k + 1] = second;
        next = second + 1;
      end
      for (int k = 0; k < 2; k++) begin
        int tag = tag_for_row("E", -1, next);
        int row = dictionary_row("E", tag);
        set_dictionary_way(row, 0, make_entry("E", tag, SKIP, 0, 0, 0, 0, 0, NO_INDEX, k == 0));
        set_dictionary_way(row, 1, make_entry("E", tag, SKIP, 0, 0, 0, 0, 0, NO_INDEX, k == 1));
        both_tags[k] = tag;
        next = tag + 1;
      end
      for (int i = 0; i < letters_left.len() && found < 2; i++) begin
        int mt = letters_left[i];
        int row = dictionary_row(mt, 40);
        if (row_free(row)) begin
          set_dictionary_way(row, 0, make_entry(mt, 40, CHAR, 0, 41, 0, 0, 0, NO_INDEX, found == 0));
          set_dictionary_way(row, 1, make_entry(mt, 40, CHAR, 0, 41, 0, 0, 0, NO_INDEX, found == 1));
          rule_type(mt);
          if (!insert_key(make_entry(mt, 9750, SKIP, 0, 0)))
            fail($sformatf("bench: no free way for the filler of type %c", mt));
          type_marked_way[found] = mt;
          found++;
        end
      end
      if (found < 2)
        fail("bench: no free row for OrdType in both ways");
    endfunction

    // Frame head and tail as mt, with a filler field that puts the tail's last byte at byte last of its beat
    static function bytes_t framed_as(int mt, bytes_t head, bytes_t tail, int last);
      for (int pad = 1; pad <= 40; pad++) begin
        bytes_t q = frame(type_of(mt), {head, field(9750, letters(pad)), tail});
        if ((q.size() - 8) % 16 == last)
          return q;
      end
      fail("bench: no filler length puts the tail in place");
      return frame(type_of(mt), {head, tail});
    endfunction

    static function bytes_t one_byte(byte unsigned b);
      bytes_t q;
      q.push_back(b);
      return q;
    endfunction

    static function string order_head(int mt);
      if (mt == "G")
        return "34=7|49=S|56=T|52=X|11=ORD2|41=ORD1|55=IBM|54=1|60=T|38=100|";
      return "34=7|49=S|56=T|52=X|11=ORD1|55=IBM|54=1|60=T|38=100|";
    endfunction

    // Outcomes of new orders and replaces, cancels and mass cancels
    static task price_rule_orders();
      string kinds[2] = '{"D", "G"};
      note("price rule: order types with and without a price in new orders and replaces");
      foreach (kinds[k]) begin
        string mt = kinds[k];
        string head = order_head(mt[0]);
        send_text({head, "40=1|"}, 0, mt);
        send_text({head, "40=2|"}, MISSING, mt);
        send_text({head, "40=3|"}, 0, mt);
        send_text({head, "40=4|"}, MISSING, mt);
        send_text({head, "40=2|44=10.25|"}, 0, mt);
        send_text({head, "40=4|44=0.0001|"}, 0, mt);
        send_text({head, "40=1|44=10|"}, 0, mt);
        send_text({head, "40=3|44=10|"}, 0, mt);

        // Price ahead of the order type, near and far
        send_text({head, "44=10.25|40=2|"}, 0, mt);
        send_text({"44=99|", head, "40=4|"}, 0, mt);
        send_text({"40=2|", head, "58=abcdefghijklmnopqrstuvwxyz0123456789|44=1|"}, 0, mt);
        send_text({"40=4|", head, "58=abcdefghijklmnopqrstuvwxyz0123456789|"}, MISSING, mt);

        // Values that break the char type, repeats and a broken price
        send_text({head, "40=02|"}, VALUE, mt);
        send_text({head, "40=2.0|"}, VALUE, mt);
        send_text({head, "40=22|44=1|"}, VALUE, mt);
        send_text({head, "40=1|40=2|"}, DUPLICATE, mt);
        send_text({head, "40=2|40=1|44=1|"}, DUPLICATE, mt);
        send_text({head, "40=2|44=1|44=2|"}, DUPLICATE, mt);
        send_text({head, "40=2|44=1a|"}, VALUE, mt);
        send_text({head, "40=1|44=-|"}, VALUE, mt);

        // The rule's MISSING against other reasons
        send_text({head, "40=2|9999=1|"}, UNKNOWN_TAG, mt);
        send_text({head, "40=2|448=P|"}, MISSING, mt);
        send_text({head, "40=2|44=1|448=P|"}, GROUP, mt);
        send_text({head, "40=2|453=2|448=A|447=B|448=C|452=1|"}, MISSING, mt);
        send_text({head, "40=2|453=2|448=A|447=B|448=C|452=1|44=1|"}, GROUP_CHECK, mt);
        send_text({"34=7|49=S|56=T|52=X|11=ORD1|55=IBM|54=1|60=T|40=2|"}, MISSING, mt);

        // Order type and price among a group's fields, which they close
        send_text({head, "453=1|448=A|452=1|40=2|"}, MISSING, mt);
        send_text({head, "453=1|448=A|40=2|452=1|"}, MISSING, mt);
        send_text({head, "453=1|448=A|44=1|452=1|40=2|"}, GROUP, mt);
        send_text({head, "40=2|453=1|448=A|452=1|44=1|"}, 0, mt);
        send_text({head, "44=1|453=2|448=A|452=1|448=B|452=2|40=4|"}, 0, mt);
      end

      note("price rule: OrdType and price in cancels and mass cancels");
      send_text("34=1|49=S|56=T|52=X|11=ORD1|41=O|55=IBM|54=1|60=T|", 0, "F");
      send_text("34=1|49=S|56=T|52=X|11=ORD1|41=O|55=IBM|54=1|60=T|40=2|", UNKNOWN_TAG, "F");
      send_text("34=1|49=S|56=T|52=X|11=ORD1|41=O|55=IBM|54=1|60=T|44=5|", UNKNOWN_TAG, "F");
      send_text("34=1|49=S|56=T|52=X|11=ORD1|60=T|530=1|", 0, "q");
      send_text("34=1|49=S|56=T|52=X|11=ORD1|60=T|530=1|40=4|", UNKNOWN_TAG, "q");
      send_text("34=1|49=S|56=T|52=X|11=ORD1|60=T|530=1|44=5|40=2|", UNKNOWN_TAG, "q");
      drain();
    endtask

    // Tag, value byte, value length, lane, byte position and way of the marked fields
    static task price_rule_fields();
      int neighbours[$] = '{41, 42, 44, 32, 56, 104, 168, 296, 552, 1064, 2088, 4136, 8232, 16424, 32808, 65576};
      byte unsigned values[$] = '{"0", "1", "2", "3", "4", "5", "6", "7", "8", "9", 8'h22, 8'h12, 8'h72, 8'hb2,
                                  8'h3a, 8'h24, 8'h14, 8'h74, 8'hb4, 8'h3c, "B", "D", "b", "d", 8'h02, 8'h82,
                                  8'hc4, "="};
      int lengths[$] = '{2, 3, 5, 9, 17, 33, 65, 129, 257, 513};
      string chunks[$] = '{"40=2|", "40=4|", "40=2|44=1|", "44=1|40=4|", "40=1|", "40=3|7=a|7=b|",
                           "7=a|7=b|7=c|40=2|", "7=a|7=b|7=c|44=1|40=2|", "40=2|7=a|7=b|7=c|44=1|", "296=2|40=2|"};
      int chunk_intents[$] = '{MISSING, MISSING, 0, 0, 0, 0, MISSING, 0, 0, 0};
      bytes_t none;

      note("price rule: marked tags one bit away from OrdType are prices");
      foreach (neighbours[i]) begin
        send(frame(type_of("E"), field(neighbours[i], text("2"))), 0);
        send(frame(type_of("E"), field(neighbours[i], text("4"))), 0);
        send(frame(type_of("E"), {text("40=2|"), field(neighbours[i], text("x"))}), 0);
      end
      send_text("0040=2|", MISSING, "E");
      send_text("00044=1|0040=4|", 0, "E");

      note("price rule: OrdType value bytes");
      foreach (values[i]) begin
        int intent = values[i] inside {"2", "4"} ? MISSING : 0;
        send(frame(type_of("E"), field(40, one_byte(values[i]))), intent);
        send(frame(type_of("E"), {field(40, one_byte(values[i])), text("44=1|")}), 0);
      end

      note("price rule: OrdType values longer than one byte");
      foreach (lengths[i]) begin
        bytes_t v = text("2");
        v = {v, letters(lengths[i] - 1)};
        send(frame(type_of("E"), field(40, v)), 0);
        v[0] = "4";
        send(frame(type_of("E"), {text("7=a|"), field(40, v)}), 0);
      end
      send_text("40=x2|", 0, "E");
      send_text("40=2|40=1|", MISSING, "E");
      send_text("40=1|40=4|", MISSING, "E");
      send_text("40=1|40=3|", 0, "E");
      send_text("44=1|44=2|40=2|40=2|", 0, "E");

      note("price rule: fields at every byte of a beat");
      for (int pad = 1; pad <= 16; pad++)
        foreach (chunks[c])
          send(frame(type_of("E"), {field(9750, letters(pad)), text(chunks[c])}), chunk_intents[c]);

      note("price rule: OrdType and price in every lane of one beat");
      for (int lane = 0; lane < 4; lane++) begin
        bytes_t order_lane;
        bytes_t price_lane;
        for (int k = 0; k < 4; k++) begin
          order_lane = {order_lane, text(k == lane ? "40=2|" : "7=a|")};
          price_lane = {price_lane, text(k == lane ? "44=1|" : "7=a|")};
        end
        send(framed_as("E", none, order_lane, 15), MISSING);
        send(framed_as("E", text("44=1|"), order_lane, 15), 0);
        send(framed_as("E", text("40=4|"), price_lane, 15), 0);
        send(framed_as("E", text("40=1|"), price_lane, 15), 0);
        for (int other = 0; other < 4; other++)
          if (other != lane) begin
            bytes_t both;
            for (int k = 0; k < 4; k++)
              both = {both, text(k == lane ? "40=4|" : k == other ? "44=1|" : "7=a|")};
            send(framed_as("E", none, both, 15), 0);
          end
      end

      note("price rule: marks of the way that hits");
      for (int pad = 1; pad <= 4; pad++) begin
        bytes_t filler = field(9750, letters(pad));
        send(frame(type_of("E"), {filler, text("40=2|"), field(pair_tags[0], text("x"))}), 0);
        send(frame(type_of("E"), {filler, text("40=2|"), field(pair_tags[1], text("x"))}), MISSING);
        send(frame(type_of("E"), {filler, text("40=2|"), field(pair_tags[2], text("x"))}), MISSING);
        send(frame(type_of("E"), {filler, text("40=2|"), field(pair_tags[3], text("x"))}), 0);
        send(frame(type_of("E"), {filler, text("40=2|"), field(both_tags[0], text("x"))}), 0);
        send(frame(type_of("E"), {filler, text("40=2|"), field(both_tags[1], text("x"))}), MISSING);
        send(frame(type_of(type_marked_way[0]), {filler, text("40=2|")}), MISSING);
        send(frame(type_of(type_marked_way[1]), {filler, text("40=2|")}), 0);
      end

      note("price rule: marked entries inside groups set no flag");
      send_text("40=2|453=1|448=A|447=B|452=1|", MISSING, "H");
      send_text("453=1|448=A|447=B|452=1|40=4|", MISSING, "H");
      send_text("40=1|453=1|448=A|447=B|452=1|", 0, "H");
      send_text("453=1|448=A|40=2|452=1|", 0, "K");
      send_text("453=2|448=A|40=4|452=1|448=B|40=2|452=2|", 0, "K");

      note("price rule: each required index missing in turn beside a market order");
      send(all_but(-1, "40=1|"), 0);
      send(all_but(-1, "40=2|"), MISSING);
      for (int i = 0; i < 48; i++)
        send(all_but(i, i % 2 ? "40=1|" : "40=3|"), MISSING);

      note("price rule: marked keys of the framing tags are never read");
      for (int pad = 1; pad <= 4; pad++) begin
        bytes_t filler = field(9750, letters(pad));
        send(frame(type_of("J"), {filler, text("40=2|")}), MISSING);
        send(frame(type_of("J"), {text("40=4|"), filler}), MISSING);
        send(frame(type_of("J"), {filler, text("40=1|")}), 0);
      end
      drain();
    endtask

    // Messages at full rate, every one taken in the cycle after the previous one's last beat
    static task price_rule_back_to_back();
      string short_bodies[5] = '{"40=2|", "40=1|", "44=1|", "40=4|", "40=3|"};
      int short_intents[5] = '{MISSING, 0, 0, MISSING, 0};
      string parts[8] = '{"40=1|", "40=2|", "40=3|", "40=4|", "44=1|", "7=a|", "296=2|", "9750=abcdefgh|"};
      int starts_before;
      int sent = 0;
      gap_percent = 0;
      drain();
      starts_before = adjacent_starts;

      note("price rule: limit orders without a price and market orders back to back, both ways round");
      for (int round = 0; round < 6; round++) begin
        string mt = round % 2 ? "G" : "D";
        string head = order_head(mt[0]);
        send_text({head, "40=2|"}, MISSING, mt);
        send_text({head, "40=1|"}, 0, mt);
        send_text({head, "40=3|"}, 0, mt);
        send_text({head, "40=4|"}, MISSING, mt);
        sent += 4;
      end

      note("price rule: two-beat messages back to back in every order of two kinds");
      foreach (short_bodies[a])
        foreach (short_bodies[b]) begin
          send_text(short_bodies[a], short_intents[a], "E");
          send_text(short_bodies[b], short_intents[b], "E");
          sent += 2;
        end

      note("price rule: short random messages back to back");
      for (int i = 0; i < 160; i++) begin
        string body = "";
        for (int k = below(5); k > 0; k--)
          body = {body, parts[below(8)]};
        if (body == "")
          send(text("8=FIX.4.4|9=5|35"), SHORT);
        else
          send_text(body, -1, "E");
        sent++;
      end
      drain();
      note($sformatf("price rule: %0d of %0d messages started in the cycle after the last beat before them",
                     adjacent_starts - starts_before, sent));
      if (adjacent_starts - starts_before < sent - 1)
        fail($sformatf("only %0d of %0d messages followed the one before them at once",
                       adjacent_starts - starts_before, sent));
    endtask

    // Core resets inside and just after messages whose flags are set
    static task price_rule_resets();
      string head = order_head("D");
      note("price rule: core reset in mid-message, the next message judged on its own flags");
      for (int delay = 0; delay < 14; delay++) begin
        bit priced_only = delay % 2;
        bytes_t flagged = text(priced_only ? "44=5|40=1|" : "40=2|");
        flagged = {flagged, text(head), field(58, letters(160))};
        send(frame(type_of("D"), flagged), priced_only ? 0 : MISSING);
        while (!(in_message && current_bytes.size() >= 32))
          @(posedge clk_core);
        wait_cycles(delay);
        if (!in_message)
          fail("bench: the flagged message ended before the core reset");
        core_reset(4 + delay % 3);
        send_text({head, priced_only ? "40=2|" : "40=1|"}, priced_only ? MISSING : 0);
        send_text({head, "40=4|44=1|"}, 0);
        send_text({head, "40=3|"}, 0);
        drain();
      end
      check_counters("after core resets in flagged messages");

      note("price rule: core reset after the last beat of a limit order without a price");
      for (int delay = 0; delay < 16; delay++) begin
        int done_before = messages_done;
        send_text({head, delay % 2 ? "40=4|" : "40=2|"}, MISSING);
        while (messages_done == done_before)
          @(posedge clk_core);
        wait_cycles(delay);
        core_reset(4);
        send_text({head, "40=1|"}, 0);
        send_text({head, "40=2|44=1|"}, 0);
        send_text({head, "40=4|"}, MISSING);
        drain();
      end
      check_counters("after core resets behind flagged messages");
    endtask

    static task test_price_rule();
      price_rule_orders();
      price_rule_fields();
      price_rule_back_to_back();
    endtask

`endif
    // Core reset alone
    static task core_tables();
      bit [63:0] keys[$];
      int types[$] = '{"D", "F", "G", "q"};
      foreach (types[i])
        order_keys(types[i], 1, keys);
      order_tables(types);
      place_or_fail(keys, 32'h0000_8008);
      load_tables();
    endtask

    static task test_core_reset();
      logic [31:0] data;
      bit done;
      bit [63:0] keys[$];
      core_tables();
      start_traffic();
      send_orders(10, 1);
      drain();

      note("core reset in mid-record at egress");
      send_orders(6, 1);
      while (rec_taken < 12)
        @(posedge clk_core);
      rec_stop_after_first = 1;
      while (!rec_half)
        @(posedge clk_core);
      wait_cycles(3);
      send_orders(4, 1);
      core_reset();
      rec_stop_after_first = 0;
      @(posedge clk_core);
      #0.1;
      if (!rx_valid || !rx_start)
        fail("no message start offered in the first cycle after the core reset");
      csr_expect(ADDR_STATUS, 32'h4, "STATUS after a core reset in traffic");
      send_orders(8, 1);
      drain();
      check_counters("after the core reset");

      note("core reset in mid-message at ingress, the tail sent without rx_start");
      send(frame(type_of("D"), {required_d, field(58, letters(400))}), 0);
      send_orders(4, 1);
      while (!(in_message && current_bytes.size() >= 128))
        @(posedge clk_core);
      core_reset(8, 1);
      drain();
      check_counters("after the tail of a message was discarded");
      if (expected_discarded < 10)
        fail($sformatf("bench: only %0d beats of the tail were discarded", expected_discarded));

      note("core reset during register accesses");
      csr_write(ADDR_STATUS, 32'h4);
      for (int delay = 0; delay < 6; delay++) begin
        int acks_before = csr_acks;
        send_orders(3, 1);
        fork
          begin
            csr_access(0, delay % 2 ? ADDR_ID : ADDR_HASH_SEED, '0, data, done);
            if (!done)
              fail("register read across a core reset did not complete");
            else if (data != (delay % 2 ? ID_VALUE : hash_seed))
              fail($sformatf("register read across a core reset returned %08h", data));
          end
          begin
            repeat (delay) @(posedge clk_csr);
            core_reset(5);
          end
        join
        if (csr_acks != acks_before + 1)
          fail($sformatf("%0d acknowledges for one access across a core reset", csr_acks - acks_before));
        drain();
      end
      csr_expect(ADDR_STATUS, 32'h4, "STATUS after core resets");

      note("an access made while the core is in reset stalls and completes once");
      begin
        int acks_before = csr_acks;
        fork
          core_reset(12);
          begin
            repeat (2) @(posedge clk_csr);
            set_quiesce(1);
          end
        join
        if (csr_acks != acks_before + 1)
          fail("the access made during a core reset was not acknowledged exactly once");
      end
      wait_quiesced();
      csr_expect(ADDR_CONTROL, 32'h1, "CONTROL written during a core reset");
      for (int delay = 0; delay < 4; delay++) begin
        bit [31:0] value = random32();
        fork
          begin
            csr_write(ADDR_HASH_SEED, value);
          end
          begin
            repeat (delay) @(posedge clk_csr);
            core_reset(5);
          end
        join
        csr_expect(ADDR_HASH_SEED, value, "HASH_SEED written across a core reset");
      end
      csr_write(ADDR_HASH_SEED, hash_seed);

      note("core reset in mid-load leaves the block quiesced");
      order_keys("D", 2, keys);
      order_keys("G", 2, keys);
      order_keys("F", 2, keys);
      order_keys("q", 2, keys);
      place_or_fail(keys, 32'h0000_9009);
      fork
        load_tables();
        begin
          repeat (200) @(posedge clk_csr);
          core_reset(6);
        end
      join
      csr_expect(ADDR_STATUS, 32'h5, "STATUS after a core reset in mid-load");
      read_back_tables(1, 0, 3);
      csr_write(ADDR_STATUS, 32'h4);
      set_quiesce(0);
      send_orders(12, 2);
      drain();

      note("core reset in traffic keeps the seed and CONTROL");
      send_orders(30, 2);
      wait_cycles(150);
      core_reset(4);
      csr_expect(ADDR_CONTROL, 32'h0, "CONTROL after a core reset in traffic");
      csr_expect(ADDR_HASH_SEED, hash_seed, "HASH_SEED after a core reset in traffic");
      send_orders(20, 2);
      drain();
      check_counters("after the last core reset");

`ifdef FXD_ECO
      price_rule_resets();

`endif
      note("both resets together restore the power-up values");
      power_up();
      csr_expect(ADDR_CONTROL, 32'h1, "CONTROL after both resets");
      csr_expect(ADDR_STATUS, 32'h5, "STATUS after both resets");
      csr_expect(ADDR_HASH_SEED, 32'h0, "HASH_SEED after both resets");
      for (int i = 0; i < 64; i += 9)
        csr_expect(ADDR_DISPLACEMENT + 16'(i), 32'h0, "DISPLACEMENT after both resets");
    endtask

    // Register-port reset alone
    static task csr_reset(int csr_cycles = 5);
      rst_csr_n = 0;
      repeat (csr_cycles) @(posedge clk_csr);
      #0.3;
      rst_csr_n = 1;
    endtask

    static task test_csr_reset();
      logic [31:0] data;
      bit done;
      bit [63:0] keys[$];
      int types[$] = '{"D", "F", "G", "q"};
      foreach (types[i])
        order_keys(types[i], 0, keys);
      order_tables(types);
      place_or_fail(keys, 32'h0000_A00A);
      load_tables();
      start_traffic();
      gap_percent = 10;
      gap_longest = 3;
      rec_ready_percent = 80;
      rej_ready_percent = 80;

      note("register-port reset in every phase of an access, with traffic running");
      for (int phase = 1; phase <= 4; phase++)
        for (int delay = 0; delay < 3; delay++) begin
          int kind = (phase + delay) % 3;
          send_orders(8);
          send_text("34=1|49=S|", MISSING);
          fork
            begin
              logic [31:0] unused;
              case (kind)
                0: csr_access(0, ADDR_ID, '0, unused, done);
                1: csr_access(1, ADDR_CONTROL, 32'h0, unused, done);
                default: csr_access(0, ADDR_CREDITS, '0, unused, done);
              endcase
            end
            begin
              case (phase)
                1: begin
                  while (!csr_req) @(negedge clk_csr);
                  repeat (delay) @(negedge clk_csr);
                  if (csr_ack)
                    note("phase 1 reset came after the acknowledge");
                end
                2: while (!(csr_req && csr_ack)) @(negedge clk_csr);
                3: begin
                  while (!(csr_req && csr_ack)) @(negedge clk_csr);
                  while (csr_req) @(negedge clk_csr);
                  if (!csr_ack)
                    note("phase 3 reset came after csr_ack fell");
                end
                default: begin
                  while (!(csr_req && csr_ack)) @(negedge clk_csr);
                  while (csr_ack) @(negedge clk_csr);
                  repeat (delay) @(negedge clk_csr);
                end
              endcase
              #1.1;
              csr_reset(4 + delay);
              if (phase == 1 && delay == 0) begin
                @(posedge clk_csr);
                if (csr_req)
                  fail("csr_req still high after the register-port reset");
              end
            end
          join
          csr_access(0, ADDR_ID, '0, data, done);
          if (!done || data != ID_VALUE)
            fail($sformatf("first access after a register-port reset: done %b, ID %08h", done, data));
        end

      note("a write of CONTROL cut by a register-port reset");
      fork
        begin
          logic [31:0] unused;
          csr_access(1, ADDR_CONTROL, 32'h1, unused, done);
        end
        begin
          while (!csr_req) @(negedge clk_csr);
          repeat (2) @(negedge clk_csr);
          quiesce_on = 0;
          csr_reset(6);
        end
      join
      csr_read(ADDR_CONTROL, data);
      note($sformatf("CONTROL after the cut write reads %0d", data));
      if (data[0])
        set_quiesce(0);
      send_orders(30);
      drain();
    endtask

    // Message order, SOH-heavy beats, long ClOrdIDs and late deferred checks
    static task test_corners();
      bytes_t q;
      group_tables();
      begin
        bit [63:0] keys[$];
        int tags[$];
        order_keys("F", 0, keys);
        foreach (keys[k])
          if (!insert_key(keys[k]))
            fail("bench: no free way for an F key");
        required_tags("F", tags);
        set_message_type("F", make_message_type(2, index_mask(tags)));
      end
      load_tables();
      start_traffic();

      note("a one-beat message and a truncation right after a valid multi-beat message");
      for (int pad = 1; pad <= 16; pad++) begin
        send(frame(type_of("D"), {required_d, field(58, letters(pad))}), 0);
        send(text("8=FIX.4.4|9=5|35"), SHORT);
        send(frame(type_of("D"), {required_d, field(58, letters(pad + 7))}), 0);
        send(order("D", 1), TRUNCATED, -1, 1 + pad % 3);
        send(frame_text("q", ""), 0);
        send(text("8=F"), SHORT);
        send(frame_text("q", ""), TRUNCATED, -1, 1);
        send(order("F"), 0);
      end
      drain();

      note("beats with five or more SOHs, and a beat of sixteen");
      for (int pad = 1; pad <= 16; pad++) begin
        bytes_t sohs;
        for (int i = 0; i < 5 + pad; i++)
          sohs.push_back(SOH);
        send(frame(type_of("D"), {required_d, field(58, letters(pad)), sohs, text("58=x|")}), SYNTAX);
        send(frame(type_of("D"), {required_d, field(58, letters(pad)), text("1=a|2|3=c|4=d|5=e|")}), SYNTAX);
      end
      q = {required_d, text("58=abcd|")};
      for (int i = 0; i < 48; i++)
        q.push_back(SOH);
      send(frame(type_of("D"), q), SYNTAX);
      send(text("||||||||||||||||"), SHORT);
      send(text("||||||||||||||||||||||||||||||||||||"), SYNTAX);
      check_idle("after SOH-heavy beats");
      send_orders(15, 1, 1);
      send_orders(5, 0, 2);
      drain();

      note("ClOrdIDs of 20 bytes sharing their first 16, and of 16 bytes");
      send_text("34=1|49=S|56=T|52=X|11=ABCDEFGHIJKLMNOPQRST|55=IBM|54=1|60=T|38=100|40=1|", VALUE);
      send_text("34=2|49=S|56=T|52=X|11=ABCDEFGHIJKLMNOPWXYZ|55=IBM|54=1|60=T|38=100|40=1|", VALUE);
      send_text("34=3|49=S|56=T|52=X|11=ABCDEFGHIJKLMNOP|55=IBM|54=1|60=T|38=100|40=1|", 0);
      send_text("34=4|49=S|56=T|52=X|11=ABCDEFGHIJKLMNOQ|55=IBM|54=1|60=T|38=100|40=1|", 0);
      send_text("34=5|49=S|56=T|52=X|11=ABCDEFGHIJKLMNOPQ|41=ABCDEFGHIJKLMNOP|55=IBM|54=1|60=T|", VALUE, "F");
      send_text("34=6|49=S|56=T|52=X|11=ABCDEFGHIJKLMNOP|41=ABCDEFGHIJKLMNOQ|55=IBM|54=1|60=T|", 0, "F");
      drain();

      note("deferred checks far behind");
      send(dense_message(5, 30, 1), GROUP_CHECK);
      for (int k = 0; k < 4; k++) begin
        send_group_body("453=2|448=A|447=B|448=C|452=1|", GROUP_CHECK);
        send(frame_text("q", ""), 0);
        send(order("D", 1), 0);
        send(text("8=FIX"), SHORT);
        send(order("D", 1), TRUNCATED, -1, 1);
      end
      send(dense_message(2, 30, 0), 0);
      send(frame_text("q", ""), 0);
      drain();
    endtask

    // Dictionary filled by seed and displacement
    static task test_capacity();
      bit [63:0] keys[$];
      int types[$] = '{"D", "F", "G", "q"};
      int kinds[5] = '{CHAR, STRING8, NUMBER, SKIP, STRING16};
      foreach (types[i]) begin
        set_message_type(types[i], make_message_type(class_of(types[i]), '0));
        for (int t = 0; t < 75; t++) begin
          int kind = kinds[(t + i) % 5];
          keys.push_back(make_entry(types[i], 1000 + 7 * t + i, kind, t % 9, 8 + (t * 11 + i) % 56));
        end
      end
      place_or_fail(keys, 32'h0BAD_5EED);
      note($sformatf("%0d keys placed with seed %08h", keys.size(), hash_seed));
      load_tables();
      start_traffic();
      gap_percent = 5;
      gap_longest = 2;
      for (int pass = 0; pass < 2; pass++)
        foreach (types[i])
          for (int part = 0; part < 4; part++) begin
            bytes_t q;
            for (int t = part; t < 75; t += 4) begin
              int tag = 1000 + 7 * t + i;
              case (kinds[(t + i) % 5])
                CHAR: q = {q, field(tag, letters(1))};
                STRING8: q = {q, field(tag, letters(between(1, 8)))};
                NUMBER: q = {q, field(tag, number_in_range(t % 9))};
                SKIP: q = {q, field(tag, any_bytes(between(1, 24)))};
                default: q = {q, field(tag, letters(between(1, 16)))};
              endcase
            end
            send(frame(type_of(types[i]), q), 0);
          end
      send(frame_text("D", "1001=a|"), UNKNOWN_TAG);
      send(frame_text("F", "1000=a|"), UNKNOWN_TAG);
      send(frame_text("q", "1525=a|"), UNKNOWN_TAG);
      drain();
    endtask

    // Seeded random mix
    static function bytes_t mutate(bytes_t q);
      int position = below(q.size());
      case (below(8))
        0: q[position] = 8'(random32());
        1: q.delete(position);
        2: q.insert(position, SOH);
        3: q.insert(position, "=");
        4: begin
          int first = position;
          int last = position;
          while (first > 0 && q[first - 1] != SOH)
            first--;
          while (last < q.size() - 1 && q[last] != SOH)
            last++;
          for (int i = last; i >= first; i--)
            q.insert(last + 1, q[i]);
        end
        5: begin
          int first = position;
          while (first > 0 && q[first - 1] != SOH)
            first--;
          while (first < q.size() && q[first] != SOH)
            q.delete(first);
          if (first < q.size())
            q.delete(first);
        end
        6: q.insert(position, "9");
        default: begin
          bytes_t extra = field(between(1, 9999), letters(between(1, 20)));
          while (position > 0 && q[position - 1] != SOH)
            position--;
          foreach (extra[i])
            q.insert(position + i, extra[i]);
        end
      endcase
      return q;
    endfunction

    static task test_random();
      bit [63:0] keys[$];
      int types[$] = '{"D", "F", "G", "q"};
      foreach (types[i])
        order_keys(types[i], 1, keys);
      for (int r = 0; r < 128; r++)
        set_message_type(r, '0);
      order_tables(types);
      place_or_fail(keys, random32());
      load_tables();
      start_traffic();
      gap_percent = 20;
      gap_longest = 6;
      empty_noise = 1;
      for (int block = 0; block < 10; block++) begin
        for (int i = 0; i < 50; i++) begin
          int mt = any_type();
          int choice = below(100);
          bytes_t q;
          if (choice < 55)
            send(order(mt, 1), 0);
          else if (choice < 75)
            send(frame(type_of(mt), mutate(order_body(mt, 1))));
          else if (choice < 88)
            send(mutate(order(mt, 1)));
          else if (choice < 92)
            send(order(mt, 1), TRUNCATED, -1, between(1, 4));
          else if (choice < 96) begin
            int keep = between(1, 16);
            q = order(mt, 1);
            while (q.size() > keep)
              void'(q.pop_back());
            send(q, SHORT);
          end else begin
            send(order(mt, 1), 0);
            for (int k = between(1, 3); k > 0; k--)
              send_stray(chance(30), below(3));
          end
        end
        rec_ready_percent = chance(30) ? 100 : between(0, 100);
        rej_ready_percent = chance(30) ? 100 : between(0, 100);
        while (tx_queue.size() > 100)
          @(posedge clk_core);
      end
      send(order("D", 1), 0);
      rec_ready_percent = 100;
      rej_ready_percent = 100;
      drain(100000);
    endtask
  endclass

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    core_edge_ns = $realtime;
  end

  // Drive the ingress in this block itself. Verilator 5.046 does not re-evaluate the gates behind a port that a
  // class task writes with a non-blocking assignment, so a netlist flop that reads such a gate twice samples its
  // stale value (tests/cases/gatesim_scan_flop).
  always @(posedge clk_core) begin : offload_engine
    bit idle;

    if (!rst_core_n) begin
      rx_valid <= 0;
    end else begin
      if (rx_valid && rx_ready)
        bench::ingress_transfer(presented);
      if (rx_valid && !rx_ready)
        stalled_cycles++;
      if (!(rx_valid && !rx_ready)) begin
        idle = 1;
        if (!tx_hold && tx_queue.size() > 0) begin
          beat_t head;
          head = tx_queue[0];
          if (head.gap > 0) begin
            head.gap--;
            tx_queue[0] = head;
          end else begin
            presented = tx_queue.pop_front();
            rx_valid <= 1;
            rx_data <= presented.data;
            rx_empty <= presented.empty;
            rx_start <= presented.start;
            rx_end <= presented.last;
            rx_session <= presented.session;
            idle = 0;
          end
        end

        // Offer nothing, with noise on the other ingress inputs
        if (idle) begin
          rx_valid <= 0;
          if (idle_noise) begin
            rx_data <= {bench::random32(), bench::random32(), bench::random32(), bench::random32()};
            rx_start <= 1'(bench::random32());
            rx_end <= 1'(bench::random32());
            rx_empty <= 4'(bench::random32());
            rx_session <= 10'(bench::random32());
          end
        end
      end
    end
  end

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      rec_ready <= 0;
      rec_half = 0;
      rec_first_seen = 0;
      rec_waiting = 0;
    end else begin
      if (rec_waiting && !rec_valid)
        bench::fail("rec_valid fell before its beat was taken");
      else if (rec_waiting && {rec_last, rec_data} != rec_held)
        bench::fail("record beat changed before it was taken");
      if (rec_valid && !rec_half && !rec_first_seen) begin
        rec_first_seen = 1;
        if (measure_latency && expected_records.size() > 0) begin
          int latency;
          latency = int'(longint'(cycle) - expected_records[0].last_cycle);
          latency_samples++;
          if (latency > max_latency)
            max_latency = latency;
        end
      end
      if (rec_valid && rec_ready) begin
        rec_waiting = 0;
        if (!rec_half) begin
          if (rec_last)
            bench::fail("first beat of a record carries rec_last");
          rec_low = rec_data;
          rec_half = 1;
        end else begin
          if (!rec_last)
            bench::fail("second beat of a record without rec_last");
          bench::compare_record({rec_data, rec_low});
          rec_half = 0;
          rec_first_seen = 0;
          rec_taken++;
        end
      end else begin
        rec_waiting = rec_valid;
        rec_held = {rec_last, rec_data};
      end
      rec_ready <= rec_stop_after_first && rec_half ? 1'b0 : bench::below(100) < rec_ready_percent;
    end
  end

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      rej_ready <= 0;
      rej_waiting = 0;
      rej_last = rej_event;
    end else begin
      if (rej_offered && !rej_valid && rej_event !== rej_last)
        bench::fail("rej_event changed while rej_valid was 0");
      rej_last = rej_event;
      rej_offered |= rej_valid;
      if (rej_waiting && !rej_valid)
        bench::fail("rej_valid fell before its event was taken");
      else if (rej_waiting && rej_event != rej_held)
        bench::fail("reject event changed before it was taken");
      if (rej_valid && rej_ready) begin
        rej_waiting = 0;
        bench::check_event(rej_event);
        rej_taken++;
      end else begin
        rej_waiting = rej_valid;
        rej_held = rej_event;
      end
      rej_ready <= bench::below(100) < rej_ready_percent;
    end
  end

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_reset_cycles++;
      if (core_reset_cycles > 6 && (rx_ready || rec_valid || rej_valid))
        bench::fail($sformatf("core reset: rx_ready %b rec_valid %b rej_valid %b", rx_ready, rec_valid, rej_valid));
    end else
      core_reset_cycles = 0;
    if (quiesce_on && rx_ready && rst_core_n)
      bench::fail("rx_ready high while CONTROL.QUIESCE is 1");
  end

  always @(posedge clk_csr) begin
    if (!rst_csr_n) begin
      csr_reset_cycles++;
      if (csr_reset_cycles > 4 && csr_ack)
        bench::fail("csr_ack high while rst_csr_n is active");
    end else
      csr_reset_cycles = 0;
    if (csr_ack && !csr_ack_before) begin
      csr_acks++;
      if (!csr_req && rst_csr_n)
        bench::fail("csr_ack rose with no request");
    end
    csr_ack_before = csr_ack;
  end

  // Watchdog
  initial begin
    #600_000;
    bench::fail("watchdog: the run took more than 600 us of simulated time");
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  // Run the test named on the command line
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("csr_period_ns=%f", csr_period_ns));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    void'($value$plusargs("idle_noise=%d", idle_noise));
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
    foreach (reason_count[r])
      reason_count[r] = 0;
    if (random_state == 0)
      random_state = 1;
    reset_tables();
    bench::note($sformatf("test %s, clk_core %0.3f ns, clk_csr %0.3f ns, seed %0d", test_name, core_period_ns,
                   csr_period_ns, seed));
    bench::power_up();
    case (test_name)
      "workload": bench::test_workload();
      "rejects": bench::test_rejects();
      "fields": bench::test_fields();
      "groups": bench::test_groups();
      "backpressure": bench::test_backpressure();
      "quiesce": bench::test_quiesce();
      "keys": bench::test_keys();
      "core_reset": bench::test_core_reset();
      "csr_reset": bench::test_csr_reset();
      "corners": bench::test_corners();
      "capacity": bench::test_capacity();
      "random": bench::test_random();
      default: bench::fail({"unknown test ", test_name});
    endcase
    bench::finish_run();
  end

endmodule
