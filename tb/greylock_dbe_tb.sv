// Greylock-DBE testbench

`timescale 1ns / 1ps

module greylock_dbe_tb;

  // Memory sizes, as in model/make_cases.py
  localparam int SCRIPT_WORDS = 8192;
  localparam int SAMPLE_WORDS = 1 << 17;
  localparam int COMMAND_WORDS = 1 << 14;
  localparam int PACKET_WORDS = 1 << 15;
  localparam int EPOCHS = 4;
  localparam int POSTS = 1024;
  localparam int DUMPS = 4096;

  // Script operations: a script word holds the operation in bits 63:56, argument a in
  // bits 55:32 and argument b in bits 31:0
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_CONFIG = 8'h01;
  localparam logic [7:0] OP_WATCHDOG = 8'h02;
  localparam logic [7:0] OP_TEXT = 8'h03;
  localparam logic [7:0] OP_DRIVE = 8'h10;
  localparam logic [7:0] OP_IDLE = 8'h11;
  localparam logic [7:0] OP_POST = 8'h12;
  localparam logic [7:0] OP_POST_PARTIAL = 8'h13;
  localparam logic [7:0] OP_SETTLE = 8'h14;
  localparam logic [7:0] OP_TLM_READY = 8'h15;
  localparam logic [7:0] OP_LATENCY_LIMIT = 8'h16;
  localparam logic [7:0] OP_DUMP_COUNTER = 8'h17;
  localparam logic [7:0] OP_DROP_SLACK = 8'h18;
  localparam logic [7:0] OP_RELEASE_POST = 8'h19;
  localparam logic [7:0] OP_TRIGGER = 8'h1A;
  localparam logic [7:0] OP_CORE_RESET = 8'h1B;
  localparam logic [7:0] OP_LINK_RESET = 8'h1C;
  localparam logic [7:0] OP_FULL_LOAD = 8'h1D;
  localparam logic [7:0] OP_POST_REPEAT = 8'h1E;
  localparam logic [7:0] OP_STATUS_FORM = 8'h1F;
  localparam logic [7:0] OP_FORM_CHECK = 8'h20;

  localparam logic [31:0] ABORT_WORD = 32'hF000_0000;
  localparam logic [7:0] REQUEST_STATUS = 8'h08;
  localparam int COUNTER_LIMIT = 65535;
  localparam logic [7:0] RECORD_MARK = 8'hEC;
  localparam int DUMP_INTERVAL_LIMIT = 1030;
  localparam int SHORTEST_DUMP_CYCLES = 4 * 256;

  // The crossing reset reaches the link side synchronously, a few link cycles after
  // core_rst_n falls, so the ports are judged only after this many cycles
  localparam int RESET_SETTLE_LINK_CYCLES = 8;

  // Inputs change this long after their clock edge, so that the delayed clocks of a
  // netlist never see them change at the edge
  localparam realtime CORE_DRIVE_NS = 1.0;
  localparam realtime LINK_DRIVE_NS = 2.0;

  // Generate the clocks
  real period_ns = 7.5;
  logic core_clk = 1'b0;
  logic link_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // Start the link clock at an odd offset so that no edge meets a core edge
  initial begin
    #3.7;
    forever #10.0 link_clk = ~link_clk;
  end

  // Design under test
  logic        core_rst_n = 1'b1;
  logic        link_rst_n = 1'b1;
  logic        adc_valid = 1'b0;
  logic [7:0]  adc_h = 8'd0;
  logic [7:0]  adc_v = 8'd0;
  logic        cmd_valid = 1'b0;
  logic        cmd_last = 1'b0;
  logic [31:0] cmd_data = 32'd0;
  logic        tlm_ready = 1'b0;
  logic        test_mode = 1'b0;
  logic        cmd_ready;
  logic        tlm_valid;
  logic        tlm_last;
  logic [31:0] tlm_data;
  logic [15:0] scan_out;

  greylock_dbe dut (
      .core_clk  (core_clk),
      .core_rst_n(core_rst_n),
      .adc_valid (adc_valid),
      .adc_h     (adc_h),
      .adc_v     (adc_v),
      .link_clk  (link_clk),
      .link_rst_n(link_rst_n),
      .cmd_valid (cmd_valid),
      .cmd_ready (cmd_ready),
      .cmd_last  (cmd_last),
      .cmd_data  (cmd_data),
      .tlm_valid (tlm_valid),
      .tlm_ready (tlm_ready),
      .tlm_last  (tlm_last),
      .tlm_data  (tlm_data),
      .test_mode (test_mode),
      .scan_en   (1'b0),
      .scan_in   (16'd0),
      .scan_out  (scan_out)
  );

  // Case memories. A sample entry holds the dump-end marker in bit 17, adc_valid in bit 16,
  // adc_h and adc_v below. A command word holds cmd_last in bit 32. Each expected packet
  // follows a record word with 0xEC in bits 31:24 and its epoch in bits 23:16.
  logic [63:0] script[SCRIPT_WORDS];
  logic [19:0] samples[SAMPLE_WORDS];
  logic [35:0] commands[COMMAND_WORDS];
  logic [31:0] packets[PACKET_WORDS];

  // Sequence numbers restart at each core reset, so packets are indexed by epoch, the
  // number of core resets before them

  int expected_offset[EPOCHS][256];
  bit received[EPOCHS][256];
  int last_epoch = 0;
  int last_sequence[EPOCHS];

  // Count core cycles
  longint cycle = 0;

  always @(posedge core_clk) cycle <= cycle + 1;

  // Report errors, stopping after twenty
  int errors = 0;
  string first_error = "";
  string test_name = "";

  function automatic void fail(string message);
    errors++;
    $display("bench: error at cycle %0d: %s", cycle, message);
    if (errors == 1) first_error = message;
    if (errors >= 20) begin
      $display("BENCH FAIL %s: %0d errors, first: %s", test_name, errors, first_error);
      $finish;
    end
  endfunction

  // Script settings
  int   depth = 0;
  bit   figures = 1'b0;
  longint watchdog = 0;
  int   latency_limit = 0;
  int   dump_counter = 0;
  int   drop_slack = 0;
  int   ready_mode = 1;
  bit   monitor_on = 1'b0;
  int   epoch = 0;

  longint dump_end_cycle[DUMPS];
  int     dump_limit[DUMPS];

  // Command queue, written by the script and read by the link side
  int post_offset[POSTS];
  int post_count[POSTS];
  bit post_partial[POSTS];
  int post_repeat[POSTS];
  int post_gap[POSTS];
  int post_write = 0;
  int post_read = 0;

  // Reset requests and their triggers
  int  trigger_words = 0;
  bit  trigger_mid_packet = 1'b0;
  int  trigger_timeout = 0;
  bit  release_armed = 1'b0;
  int  release_offset = 0;
  int  release_count = 0;

  int  core_reset_requests = 0;
  int  core_reset_done = 0;
  int  core_release_requests = 0;
  int  core_release_done = 0;
  int  core_release_offset = 0;
  int  core_release_count = 0;

  int  link_reset_requests = 0;
  int  link_reset_done = 0;
  int  link_reset_hold = 0;
  bit  link_test_mode = 1'b0;
  int  link_trigger_words = 0;
  bit  link_trigger_mid_packet = 1'b0;
  int  link_trigger_timeout = 0;
  bit  link_release_valid = 1'b0;
  int  link_release_offset = 0;
  int  link_release_count = 0;

  // Link side state
  bit  sender_busy = 1'b0;
  bit  sender_open = 1'b0;
  int  sender_offset = 0;
  int  sender_count = 0;
  int  sender_accepted = 0;
  bit  sender_partial = 1'b0;
  bit  sender_queued = 1'b0;
  int  sender_slot = 0;
  int  sender_wait = 0;

  bit  rx_in_packet = 1'b0;
  int  rx_index = 0;
  int  rx_length = 0;
  int  rx_offset = 0;
  int  rx_sequence = 0;
  int  rx_epoch = 0;
  int  rx_type = 0;
  int  rx_dump = 0;
  int  rx_mismatches = 0;
  bit  rx_cut_allowed = 1'b0;
  bit  rx_cut_required = 1'b0;
  int  rx_taken = 0;
  int  packets_received = 0;
  int  packets_cut = 0;

  // Status packets checked by form. Their sequence numbers wrap many times, so each packet's
  // place is counted from the status requests taken since the form checks began.
  bit     form_mode = 1'b0;
  int     form_base = 0;
  longint form_taken = 0;
  longint form_arrived = 0;
  longint form_place = -1;
  longint form_floor = -1;
  longint form_expected = -1;
  longint form_drops_base = 0;
  int     form_since_check = 0;
  int     form_checks = 0;
  longint rx_place = 0;
  bit     rx_form = 1'b0;
  int     rx_dropped = 0;
  logic [31:0] status_template[9];
  bit     status_template_valid = 1'b0;

  // Figures
  longint header_cycle = 0;
  int     header_tag = -1;
  longint latency_max = 0;
  longint interval_sum = 0;
  longint last_header = 0;
  int     measured_headers = 0;

  // Scan the expected packets into an index by epoch and sequence number
  task automatic index_packets();
    int position;
    int record_epoch;
    int length;
    for (int e = 0; e < EPOCHS; e++) begin
      last_sequence[e] = -1;
      for (int s = 0; s < 256; s++) begin
        expected_offset[e][s] = -1;
        received[e][s] = 1'b0;
      end
    end
    position = 0;
    while (position < PACKET_WORDS && packets[position][31:24] == RECORD_MARK) begin
      record_epoch = int'(packets[position][23:16]);
      length = int'(packets[position + 1][27:20]);
      expected_offset[record_epoch][packets[position + 1][7:0]] = position + 1;
      last_epoch = record_epoch;
      position += length + 2;
    end
  endtask

  function automatic string kind_name(int kind);
    case (kind)
      1: return "band";
      2: return "spectrum";
      3: return "status";
      default: return "unknown";
    endcase
  endfunction

  // Check the drop count of a status packet against the missing packets
  function automatic void check_drops(int dropped);
    int missing = 0;
    for (int s = 0; s < rx_sequence; s++) begin
      if (expected_offset[rx_epoch][s] >= 0 && !received[rx_epoch][s]) missing++;
    end
    if (dropped > missing || dropped < missing - drop_slack) begin
      fail($sformatf("status seq %0d counts %0d dropped packets, but %0d sequence numbers are missing",
                     rx_sequence, dropped, missing));
    end else begin
      $display("bench: [%0d] status seq %0d: %0d dropped, %0d missing", cycle, rx_sequence,
               dropped, missing);
    end
  endfunction

  // Latency of a band packet header, from its dump's last sample
  longint rx_latency = 0;

  function automatic void band_header_arrived(int dump);
    longint arrival;
    longint latency;
    arrival = (header_tag == rx_taken) ? header_cycle : cycle;
    rx_latency = 0;
    if (dump_limit[dump] == 0) return;
    latency = arrival - dump_end_cycle[dump];
    rx_latency = latency;
    if (latency > dump_limit[dump]) begin
      fail($sformatf("band packet of dump %0d took %0d cycles, limit %0d", dump, latency,
                     dump_limit[dump]));
    end
    if (latency > latency_max) latency_max = latency;
    if (measured_headers > 0) interval_sum += arrival - last_header;
    last_header = arrival;
    measured_headers++;
  endfunction

  // Count a status request taken while status packets are checked by form
  function automatic void form_request_taken();
    if (cmd_data[31:24] != REQUEST_STATUS || !cmd_last) begin
      fail($sformatf("command word %08h taken while only status requests are expected", cmd_data));
      return;
    end
    form_taken++;
    if (form_taken % 16384 == 0) begin
      $display("bench: [%0d] %0d status requests taken", cycle, form_taken);
    end
  endfunction

  // Place a status packet at the first request after the last packet, or after the check
  // request, whose number matches its sequence number modulo 256
  function automatic void form_header(logic [31:0] word, int kind, int number, logic last);
    longint lowest;
    longint place;
    if (kind != 3 || word[19:8] != 12'd0) begin
      fail($sformatf("packet %08h arrived where only status packets can", word));
      return;
    end
    lowest = form_place + 1;
    if (form_floor > lowest) lowest = form_floor;
    place = lowest + longint'((((number - form_base - int'(lowest % 256)) % 256) + 256) % 256);
    if (place >= form_taken) begin
      fail($sformatf("status seq %0d has no request: %0d taken, the next one due is %0d", number,
                     form_taken, lowest));
    end
    if (last) fail($sformatf("header of status seq %0d carries tlm_last", number));
    rx_in_packet = 1'b1;
    rx_index = 0;
    rx_length = 8;
    rx_offset = -1;
    rx_sequence = number;
    rx_epoch = epoch;
    rx_type = kind;
    rx_dump = 0;
    rx_mismatches = 0;
    rx_cut_allowed = 1'b0;
    rx_cut_required = 1'b0;
    rx_form = 1'b1;
    rx_place = place;
  endfunction

  // Every request before this packet's own was answered by a packet that arrived or was dropped
  function automatic longint form_dropped();
    return form_drops_base + rx_place - form_arrived;
  endfunction

  function automatic void form_word(logic [31:0] word);
    logic [31:0] wanted;
    longint dropped;
    wanted = status_template[rx_index];
    if (rx_index == 6) begin
      dropped = form_dropped();
      wanted[15:0] = dropped > COUNTER_LIMIT ? 16'hFFFF : dropped[15:0];
      rx_dropped = int'(word[15:0]);
    end
    if (word != wanted) begin
      rx_mismatches++;
      if (rx_mismatches <= 4) begin
        fail($sformatf("status seq %0d (request %0d) word %0d: expected %08h, got %08h",
                       rx_sequence, rx_place, rx_index, wanted, word));
      end
    end
  endfunction

  function automatic void form_packet_end();
    longint dropped;
    dropped = form_dropped();
    if (rx_place == form_floor) begin
      $display("bench: [%0d] status seq %0d answers request %0d: %0d arrived, %0d dropped, %0d reported, %s",
               cycle, rx_sequence, rx_place, form_arrived, dropped, rx_dropped,
               rx_mismatches == 0 ? "matches" : "differs");
      if (form_expected >= 0 && dropped != form_expected) begin
        fail($sformatf("status seq %0d follows %0d dropped packets, but the case was built for %0d",
                       rx_sequence, dropped, form_expected));
      end
      form_floor = -1;
    end else begin
      form_since_check++;
      $display("bench: [%0d] status seq %0d answers request %0d, %0d reported dropped, %s", cycle,
               rx_sequence, rx_place, rx_dropped, rx_mismatches == 0 ? "matches" : "differs");
    end
    form_arrived++;
    form_place = rx_place;
  endfunction

  // Receive one telemetry word
  function automatic void receive(logic [31:0] word, logic last);
    logic [31:0] wanted;
    int offset;
    int kind;
    int length;
    int number;

    if (!rx_in_packet) begin
      if (word == ABORT_WORD) begin
        fail("abort word outside a cut packet");
        return;
      end
      kind = int'(word[31:28]);
      length = int'(word[27:20]);
      number = int'(word[7:0]);
      if (!((kind == 1 && length == 44) || (kind == 2 && length == 128) ||
            (kind == 3 && length == 8))) begin
        fail($sformatf("bad packet header %08h", word));
        return;
      end
      if (form_mode) begin
        form_header(word, kind, number, last);
        return;
      end
      offset = expected_offset[epoch][number];
      if (offset < 0) begin
        fail($sformatf("unexpected packet %08h (%s, seq %0d) in epoch %0d", word,
                       kind_name(kind), number, epoch));
      end else if (packets[offset] != word) begin
        fail($sformatf("packet seq %0d header: expected %08h, got %08h", number,
                       packets[offset], word));
      end
      if (last_sequence[epoch] >= number) begin
        fail($sformatf("packet seq %0d arrived after seq %0d", number, last_sequence[epoch]));
      end
      if (last) fail($sformatf("header of packet seq %0d carries tlm_last", number));
      rx_in_packet = 1'b1;
      rx_index = 0;
      rx_length = length;
      rx_offset = offset;
      rx_sequence = number;
      rx_epoch = epoch;
      rx_type = kind;
      rx_dump = int'(word[19:8]);
      rx_mismatches = 0;
      rx_cut_allowed = 1'b0;
      rx_cut_required = 1'b0;
      rx_form = 1'b0;
      if (kind == 1) band_header_arrived(rx_dump);
      return;
    end

    // Cut packet
    if (word == ABORT_WORD && last && rx_cut_allowed) begin
      $display("bench: [%0d] packet seq %0d cut after %0d of %0d words by an abort word", cycle,
               rx_sequence, rx_index, rx_length);
      rx_in_packet = 1'b0;
      packets_cut++;
      last_sequence[rx_epoch] = rx_sequence;
      return;
    end
    if (rx_cut_required) begin
      fail($sformatf("packet seq %0d, cut by a reset, not ended by an abort word (got %08h)",
                     rx_sequence, word));
      rx_in_packet = 1'b0;
      return;
    end

    // Payload word
    rx_index++;
    if (rx_offset >= 0) begin
      wanted = packets[rx_offset + rx_index];
      if (rx_type == 3 && rx_index == 1 && word[23:16] != wanted[23:16]) begin
        $display("BENCH FAIL the status reports HISTORY_DEPTH %0d, but the cases were generated for %0d; regenerate them with: make cases HISTORY_DEPTH=%0d",
                 word[23:16], depth, word[23:16]);
        $finish;
        return;
      end
      if (rx_type == 3 && rx_index == 6) begin
        wanted[15:0] = word[15:0];
      end
      if (word != wanted) begin
        rx_mismatches++;
        if (rx_mismatches <= 4) begin
          fail($sformatf("packet seq %0d (%s, dump %0d) word %0d: expected %08h, got %08h",
                         rx_sequence, kind_name(rx_type), rx_dump, rx_index, wanted, word));
        end
      end
      if (rx_type == 3 && rx_index == 6) begin
        rx_dropped = int'(word[15:0]);
        check_drops(rx_dropped);
      end
    end else if (rx_form) begin
      form_word(word);
    end
    if (last != (rx_index == rx_length)) begin
      fail($sformatf("packet seq %0d word %0d: tlm_last is %0d", rx_sequence, rx_index, last));
    end
    if (rx_index == rx_length || last) begin
      rx_in_packet = 1'b0;
      if (rx_form) begin
        packets_received++;
        form_packet_end();
        return;
      end
      if (rx_type == 3 && rx_offset >= 0) begin
        for (int i = 0; i <= 8; i++) status_template[i] = packets[rx_offset + i];
        form_drops_base = rx_dropped;
        status_template_valid = 1'b1;
      end
      received[rx_epoch][rx_sequence] = 1'b1;
      last_sequence[rx_epoch] = rx_sequence;
      packets_received++;
      if (rx_type == 1 && rx_latency > 0) begin
        $display("bench: [%0d] packet seq %0d band dump %0d %s, header %0d cycles after the last sample",
                 cycle, rx_sequence, rx_dump, rx_mismatches == 0 ? "matches" : "differs", rx_latency);
      end else begin
        $display("bench: [%0d] packet seq %0d %s dump %0d %s", cycle, rx_sequence,
                 kind_name(rx_type), rx_dump, rx_mismatches == 0 ? "matches" : "differs");
      end
    end
  endfunction

  // Note the core cycle in which a band header first appears
  always @(posedge core_clk) begin
    if (monitor_on && tlm_valid && !rx_in_packet && tlm_data[31:28] == 4'd1 &&
        header_tag != rx_taken) begin
      header_cycle <= cycle;
      header_tag <= rx_taken;
    end
  end

  // Link side state
  int     link_edges = 0;
  bit     link_rst_seen = 1'b0;
  bit     core_rst_seen = 1'b0;
  int     core_rst_edges = 0;
  bit     previous_pending = 1'b0;
  logic [31:0] previous_data = 32'd0;
  logic   previous_last = 1'b0;
  bit     previous_reset = 1'b1;
  int     link_state = 0;
  int     link_hold = 0;
  longint link_deadline = 0;
  bit     link_words_met = 1'b0;
  logic [15:0] ready_lfsr = 16'hACE1;

  function automatic void start_packet(int offset, int count, bit partial, bit queued);
    sender_busy = 1'b1;
    sender_queued = queued;
    sender_offset = offset;
    sender_count = count;
    sender_accepted = 0;
    sender_partial = partial;
  endfunction

  always @(posedge link_clk) begin
    bit in_reset;
    link_edges++;
    in_reset = !link_rst_n || !core_rst_n;

    // Release the power-on link reset
    if (link_edges == 6) link_rst_n <= #(LINK_DRIVE_NS) 1'b1;
    if (!monitor_on && link_rst_n && core_rst_n) begin
      monitor_on = 1'b1;
      $display("bench: [%0d] out of reset", cycle);
    end

    // Check the ports while a reset is held and in the first cycle after it
    if (link_edges > 4) begin
      if (!link_rst_n && link_rst_seen && (cmd_ready || tlm_valid)) begin
        fail($sformatf("cmd_ready %0d, tlm_valid %0d during the link reset", cmd_ready, tlm_valid));
      end
      if (!core_rst_n && core_rst_edges >= RESET_SETTLE_LINK_CYCLES && (cmd_ready || tlm_valid)) begin
        fail($sformatf("cmd_ready %0d, tlm_valid %0d during the core reset", cmd_ready, tlm_valid));
      end
      if ((link_rst_n && link_rst_seen) || (core_rst_n && core_rst_seen)) begin
        if (cmd_ready || tlm_valid) begin
          fail($sformatf("cmd_ready %0d, tlm_valid %0d in the first cycle after a reset", cmd_ready,
                         tlm_valid));
        end else begin
          if (cmd_valid) begin
            $display("bench: [%0d] first cycle after a reset: cmd_ready and tlm_valid low, command word %08h not taken",
                     cycle, cmd_data);
          end else begin
            $display("bench: [%0d] first cycle after a reset: cmd_ready and tlm_valid low", cycle);
          end
        end
        if (core_rst_n && core_rst_seen && monitor_on && core_reset_done > 0) begin
          epoch++;
          if (epoch >= EPOCHS) fail("too many core resets");
        end
      end
    end
    link_rst_seen = !link_rst_n;
    core_rst_seen = !core_rst_n;
    core_rst_edges = core_rst_n ? 0 : core_rst_edges + 1;

    // Receive telemetry, holding tlm_valid and tlm_data to the interface rules
    if (monitor_on) begin
      if (rx_in_packet && in_reset) rx_cut_allowed = 1'b1;
      if (rx_in_packet && rx_cut_allowed && !in_reset) rx_cut_required = 1'b1;
      if (previous_pending && !previous_reset && !in_reset) begin
        if (!tlm_valid) begin
          fail("tlm_valid fell before its word was taken");
        end else if (tlm_data != previous_data || tlm_last != previous_last) begin
          fail($sformatf("tlm_data changed from %08h to %08h before it was taken", previous_data,
                         tlm_data));
        end
      end
      if (tlm_valid && tlm_ready) begin
        receive(tlm_data, tlm_last);
        rx_taken++;
      end
      previous_pending = tlm_valid && !tlm_ready;
      previous_data = tlm_data;
      previous_last = tlm_last;
      previous_reset = in_reset;
    end

    // Send commands. A link reset abandons a packet that has begun.
    if (!link_rst_n) begin
      if (sender_busy && sender_accepted > 0) begin
        $display("bench: [%0d] command packet abandoned after %0d words by the link reset", cycle,
                 sender_accepted);
        sender_busy = 1'b0;
      end
      sender_open = 1'b0;
      cmd_valid <= #(LINK_DRIVE_NS) 1'b0;
    end else begin
      if (cmd_valid && cmd_ready && sender_busy) begin
        sender_accepted++;
        if (form_mode) form_request_taken();
        if (sender_accepted == sender_count) begin
          sender_busy = 1'b0;
          sender_open = sender_partial;
        end
      end
      if (!sender_busy && !sender_open) begin
        if (core_release_done != core_release_requests) begin
          start_packet(core_release_offset, core_release_count, 1'b0, 1'b0);
          core_release_done++;
        end else if (post_read != post_write && sender_wait > 0) begin
          sender_wait--;
        end else if (post_read != post_write) begin
          sender_slot = post_read % POSTS;
          start_packet(post_offset[sender_slot], post_count[sender_slot], post_partial[sender_slot],
                       1'b1);
          sender_wait = post_gap[sender_slot];
          post_repeat[sender_slot]--;
          if (post_repeat[sender_slot] == 0) post_read++;
        end
      end
      if (sender_busy) begin
        cmd_valid <= #(LINK_DRIVE_NS) 1'b1;
        cmd_data <= #(LINK_DRIVE_NS) commands[sender_offset + sender_accepted][31:0];
        cmd_last <= #(LINK_DRIVE_NS) commands[sender_offset + sender_accepted][32];
      end else begin
        cmd_valid <= #(LINK_DRIVE_NS) 1'b0;
        cmd_last <= #(LINK_DRIVE_NS) 1'b0;
      end
    end

    // Fire the link reset on its trigger
    case (link_state)
      0: begin
        if (link_reset_requests != link_reset_done) begin
          link_state = 1;
          link_words_met = 1'b0;
        end
      end
      1: begin
        if (!link_words_met && (link_trigger_words == 0 ||
                                (sender_busy && sender_accepted >= link_trigger_words))) begin
          link_words_met = 1'b1;
          link_deadline = cycle + longint'(link_trigger_timeout);
        end
        if (link_words_met && (!link_trigger_mid_packet || (rx_in_packet && rx_index >= 4) ||
                               cycle >= link_deadline)) begin
          if (link_trigger_mid_packet && !rx_in_packet) begin
            $display("bench: [%0d] note: link reset fired on its timeout, outside a packet", cycle);
          end
          $display("bench: [%0d] link reset", cycle);
          link_rst_n <= #(LINK_DRIVE_NS) 1'b0;
          link_hold = link_reset_hold;
          link_state = 2;
        end
      end
      default: begin
        link_hold--;

        // Raise test_mode inside the reset, a few cycles clear of both reset edges. The
        // bypassed reset synchronizer must keep the link side in reset, so cmd_ready and
        // tlm_valid stay low although the link registers now take a core clock.
        if (link_test_mode) begin
          if (link_hold == link_reset_hold - 3) begin
            $display("bench: [%0d] test_mode high inside the link reset", cycle);
            test_mode <= #(LINK_DRIVE_NS) 1'b1;
          end
          if (link_hold == 4) begin
            $display("bench: [%0d] test_mode low", cycle);
            test_mode <= #(LINK_DRIVE_NS) 1'b0;
          end
        end
        if (link_hold <= 0) begin
          link_rst_n <= #(LINK_DRIVE_NS) 1'b1;
          link_reset_done++;
          link_state = 0;

          // Offer the next command in the first cycle after the reset ends, putting back a
          // queued packet that had not begun
          if (link_release_valid) begin
            if (sender_busy && sender_queued) begin
              if (post_repeat[sender_slot] == 0) post_read--;
              post_repeat[sender_slot]++;
            end
            start_packet(link_release_offset, link_release_count, 1'b0, 1'b0);
            cmd_valid <= #(LINK_DRIVE_NS) 1'b1;
            cmd_data <= #(LINK_DRIVE_NS) commands[link_release_offset][31:0];
            cmd_last <= #(LINK_DRIVE_NS) commands[link_release_offset][32];
          end
        end
      end
    endcase

    // Drive tlm_ready
    ready_lfsr = {ready_lfsr[14:0], ready_lfsr[15] ^ ready_lfsr[13] ^ ready_lfsr[12] ^ ready_lfsr[10]};
    case (ready_mode)
      0: tlm_ready <= #(LINK_DRIVE_NS) 1'b0;
      1: tlm_ready <= #(LINK_DRIVE_NS) 1'b1;
      default: tlm_ready <= #(LINK_DRIVE_NS) ready_lfsr[1:0] != 2'b00;
    endcase
  end

  // Core reset on its trigger, run beside the script. It takes its settings from module
  // variables, because a forked task starts only when the script next waits.
  int  core_reset_hold = 0;
  int  core_trigger_words = 0;
  bit  core_trigger_mid_packet = 1'b0;
  int  core_trigger_timeout = 0;
  bit  core_release_valid = 1'b0;

  task automatic core_reset_task();
    longint deadline;
    while (!(core_trigger_words == 0 ||
             (sender_busy && sender_accepted >= core_trigger_words))) begin
      @(posedge core_clk);
    end
    deadline = cycle + longint'(core_trigger_timeout);
    while (core_trigger_mid_packet && !(rx_in_packet && rx_index >= 4) && cycle < deadline) begin
      @(posedge core_clk);
    end
    if (core_trigger_mid_packet && !rx_in_packet) begin
      $display("bench: [%0d] note: core reset fired on its timeout, outside a packet", cycle);
    end
    $display("bench: [%0d] core reset, %0d words of the command packet sent", cycle, sender_accepted);
    core_rst_n <= #(CORE_DRIVE_NS) 1'b0;
    repeat (core_reset_hold) @(posedge core_clk);
    core_rst_n <= #(CORE_DRIVE_NS) 1'b1;
    core_reset_done++;
    if (core_release_valid) core_release_requests++;
  endtask

  // Full-load window. A mark takes effect at the core edge at which the block takes the
  // next sample entry, so a window placed inside a continuous drive starts and ends on
  // whole samples.
  int     adc_entry = -1;
  int     full_load_entry[2] = '{-1, -1};
  longint full_load_cycle[2] = '{-1, -1};
  longint full_load_valid = 0;

  always @(posedge core_clk) begin
    for (int edge_index = 0; edge_index < 2; edge_index++) begin
      if (full_load_entry[edge_index] >= 0 && full_load_cycle[edge_index] < 0 &&
          adc_entry == full_load_entry[edge_index]) begin
        full_load_cycle[edge_index] = cycle;
        if (edge_index == 0) begin
          $display("bench: [%0d] full-load window opens at sample entry %0d", cycle, adc_entry);
          $display("FIGURE full_load_start_ns %0.3f", $realtime);
        end else begin
          $display("bench: [%0d] full-load window closes at sample entry %0d", cycle, adc_entry);
          $display("FIGURE full_load_end_ns %0.3f", $realtime);
        end
      end
    end
    if (full_load_cycle[0] >= 0 && full_load_cycle[1] < 0 && adc_valid) full_load_valid++;
  end

  // Check the window: both marks in the run that prints the figures, in order, at least
  // two dumps of the shortest length apart, with a sample on every cycle between them
  function automatic void check_full_load();
    longint length;
    if (full_load_cycle[0] < 0 && full_load_cycle[1] < 0) begin
      if (figures) fail("the workload run has no full-load window marks");
      return;
    end
    if (full_load_cycle[0] < 0) begin
      fail("the full-load window has an end mark but no start mark");
      return;
    end
    if (full_load_cycle[1] < 0) begin
      fail("the full-load window has a start mark but no end mark");
      return;
    end
    length = full_load_cycle[1] - full_load_cycle[0];
    if (length <= 0) begin
      fail($sformatf("the full-load window ends at cycle %0d, before its start at cycle %0d",
                     full_load_cycle[1], full_load_cycle[0]));
    end else if (length < 2 * SHORTEST_DUMP_CYCLES) begin
      fail($sformatf("the full-load window is %0d cycles, shorter than two dumps of %0d cycles",
                     length, SHORTEST_DUMP_CYCLES));
    end else if (full_load_valid != length) begin
      fail($sformatf("adc_valid was high in %0d of the %0d cycles of the full-load window",
                     full_load_valid, length));
    end else begin
      $display("bench: full-load window of %0d cycles from cycle %0d", length, full_load_cycle[0]);
    end
  endfunction

  // Stop a hung run
  always @(posedge core_clk) begin
    if (watchdog != 0 && cycle > watchdog) begin
      $display("BENCH FAIL %s: watchdog at cycle %0d", test_name, cycle);
      $finish;
    end
  end

  // Run the script
  function automatic string script_text(int position, int length);
    string text = "";
    logic [63:0] word;
    for (int i = 0; i < length; i++) begin
      word = script[position + i / 8];
      text = $sformatf("%s%c", text, word[63-8*(i%8)-:8]);
    end
    return text;
  endfunction

  function automatic void final_checks(bit drops_allowed);
    int missing = 0;
    int last = -1;
    if (core_reset_done != core_reset_requests) fail("a core reset never fired");
    if (link_reset_done != link_reset_requests) fail("a link reset never fired");
    if (rx_in_packet) fail($sformatf("the link went quiet inside packet seq %0d", rx_sequence));
    if (sender_busy || post_read != post_write) fail("command packets were never taken");
    if (epoch != last_epoch) fail($sformatf("epoch %0d at the end, cases end in epoch %0d", epoch, last_epoch));
    for (int s = 0; s < 256; s++) begin
      if (expected_offset[last_epoch][s] >= 0) begin
        last = s;
        if (!received[last_epoch][s]) begin
          missing++;
          if (!drops_allowed) fail($sformatf("packet seq %0d never arrived", s));
        end
      end
    end
    if (last >= 0 && !received[last_epoch][last]) fail("the final status packet never arrived");
    if (form_floor >= 0) fail($sformatf("status request %0d was never answered", form_floor));
    if (form_mode) begin
      $display("bench: %0d status requests taken by form, %0d packets arrived, %0d checks",
               form_taken, form_arrived, form_checks);
    end
    $display("bench: %0d packets received, %0d cut, %0d missing in the last epoch", packets_received,
             packets_cut, missing);
  endfunction

  initial begin : runner
    string path;
    logic [63:0] word;
    logic [19:0] entry;
    int pc;
    int sample_pointer;
    int a;
    int b;
    int quiet;
    int length;
    int repeats;

    // Assert both resets before the first clock edge. They fall rather than start low, so
    // that the asynchronous resets act on a random start at once.
    #0.5;
    core_rst_n = 1'b0;
    link_rst_n = 1'b0;

    for (int d = 0; d < DUMPS; d++) begin
      dump_end_cycle[d] = 0;
      dump_limit[d] = 0;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL no +test=NAME given");
      $finish;
    end

    // Load the case
    path = {"tests/cases/", test_name};
    $readmemh({path, "/script.hex"}, script);
    $readmemh({path, "/samples.hex"}, samples);
    $readmemh({path, "/commands.hex"}, commands);
    $readmemh({path, "/packets.hex"}, packets);
    index_packets();
    $display("bench: %s, period %0.3f ns", test_name, period_ns);

    // Release the core reset after the link reset
    repeat (40) @(posedge core_clk);
    core_rst_n <= #(CORE_DRIVE_NS) 1'b1;

    pc = 0;
    sample_pointer = 0;
    forever begin
      word = script[pc];
      pc++;
      a = int'(word[55:32]);
      b = int'(word[31:0]);
      case (word[63:56])
        OP_CONFIG: begin
          depth = a;
          figures = b[0];
        end
        OP_WATCHDOG: watchdog = longint'(b);
        OP_TEXT: begin
          $display("bench: [%0d] %s", cycle, script_text(pc, a));
          pc += (a + 7) / 8;
        end
        OP_DRIVE: begin
          repeat (b) begin
            @(posedge core_clk);
            entry = samples[sample_pointer];
            adc_entry <= #(CORE_DRIVE_NS) sample_pointer;
            sample_pointer++;
            adc_valid <= #(CORE_DRIVE_NS) entry[16];
            adc_h <= #(CORE_DRIVE_NS) entry[15:8];
            adc_v <= #(CORE_DRIVE_NS) entry[7:0];
            if (entry[17]) begin
              dump_end_cycle[dump_counter % DUMPS] = cycle + 1;
              dump_limit[dump_counter % DUMPS] = latency_limit;
              dump_counter++;
            end
          end
        end
        OP_IDLE, OP_SETTLE: begin
          repeat (b) begin
            @(posedge core_clk);
            adc_valid <= #(CORE_DRIVE_NS) 1'b0;
          end
          if (word[63:56] == OP_SETTLE && (sender_busy || post_read != post_write)) begin
            fail($sformatf("command packets not taken within %0d cycles", b));
          end
        end
        OP_POST, OP_POST_PARTIAL: begin
          post_offset[post_write % POSTS] = b;
          post_count[post_write % POSTS] = a;
          post_partial[post_write % POSTS] = word[63:56] == OP_POST_PARTIAL;
          post_repeat[post_write % POSTS] = 1;
          post_gap[post_write % POSTS] = 0;
          post_write++;
        end
        OP_POST_REPEAT: begin
          length = 1;
          while (!commands[(b & 16'hFFFF) + length - 1][32]) length++;
          repeats = a & 24'h7F_FFFF;

          // Post fewer by the drops counted before the form checks began, which the case
          // cannot know, so that a burst can bring the count to a set total
          if (a[23]) begin
            if (form_drops_base > repeats) begin
              fail($sformatf("%0d drops counted before the form checks, more than the %0d posts that should reach the total",
                             form_drops_base, repeats));
            end else begin
              repeats -= int'(form_drops_base);
            end
            $display("bench: [%0d] command %08h posted %0d times, %0d fewer for the drops counted before the form checks",
                     cycle, commands[b & 16'hFFFF][31:0], repeats, form_drops_base);
          end else begin
            $display("bench: [%0d] command %08h posted %0d time%s", cycle,
                     commands[b & 16'hFFFF][31:0], repeats, repeats == 1 ? "" : "s");
          end
          post_offset[post_write % POSTS] = b & 16'hFFFF;
          post_count[post_write % POSTS] = length;
          post_partial[post_write % POSTS] = 1'b0;
          post_repeat[post_write % POSTS] = repeats;
          post_gap[post_write % POSTS] = b >> 16;
          if (repeats > 0) post_write++;
        end
        OP_STATUS_FORM: begin
          if (!status_template_valid) fail("status checked by form before a listed status arrived");
          $display("bench: [%0d] status packets checked by form from seq %0d", cycle, b & 255);
          form_mode = 1'b1;
          form_base = b & 255;
        end
        OP_FORM_CHECK: begin
          if (form_since_check != a) begin
            fail($sformatf("%0d status packets arrived since the last check, the case expects %0d",
                           form_since_check, a));
          end else begin
            $display("bench: [%0d] %0d status packets arrived since the last check", cycle,
                     form_since_check);
          end
          form_since_check = 0;
          form_floor = form_taken;
          form_expected = b;
          form_checks++;
        end
        OP_TLM_READY: ready_mode = a;
        OP_LATENCY_LIMIT: latency_limit = b;
        OP_DUMP_COUNTER: dump_counter = b;
        OP_DROP_SLACK: drop_slack = b;
        OP_RELEASE_POST: begin
          release_armed = 1'b1;
          release_offset = b;
          release_count = a;
        end
        OP_TRIGGER: begin
          trigger_words = a;
          trigger_mid_packet = b[31];
          trigger_timeout = b & 32'h7FFF_FFFF;
        end
        OP_CORE_RESET: begin
          core_reset_hold = b;
          core_trigger_words = trigger_words;
          core_trigger_mid_packet = trigger_mid_packet;
          core_trigger_timeout = trigger_timeout;
          core_release_valid = release_armed;
          core_release_offset = release_offset;
          core_release_count = release_count;
          core_reset_requests++;
          fork
            core_reset_task();
          join_none
          release_armed = 1'b0;
        end
        OP_FULL_LOAD: begin
          if (a > 1 || full_load_entry[a] >= 0) begin
            fail($sformatf("bad or repeated full-load mark %016h at %0d", word, pc - 1));
          end else begin
            full_load_entry[a] = sample_pointer;
          end
        end
        OP_LINK_RESET: begin
          link_reset_hold = b & 32'h7FFF_FFFF;
          link_test_mode = b[31];
          link_trigger_words = trigger_words;
          link_trigger_mid_packet = trigger_mid_packet;
          link_trigger_timeout = trigger_timeout;
          link_release_valid = release_armed;
          link_release_offset = release_offset;
          link_release_count = release_count;
          link_reset_requests++;
          release_armed = 1'b0;
        end
        OP_END: begin
          quiet = 0;
          while (quiet < b) begin
            @(posedge core_clk);
            adc_valid <= #(CORE_DRIVE_NS) 1'b0;
            quiet = tlm_valid ? 0 : quiet + 1;
          end
          final_checks(a[0]);
          check_full_load();
          if (figures) begin
            $display("FIGURE dump_interval_cycles %0d",
                     measured_headers > 1 ? interval_sum / (measured_headers - 1) : 0);
            $display("FIGURE band_latency_cycles %0d", latency_max);
            if (measured_headers < 2) fail("fewer than two band packets measured");
            else if (interval_sum / (measured_headers - 1) > DUMP_INTERVAL_LIMIT) begin
              fail($sformatf("dump interval of %0d cycles exceeds %0d",
                             interval_sum / (measured_headers - 1), DUMP_INTERVAL_LIMIT));
            end
          end
          $display("bench: %s ran %0d core cycles", test_name, cycle);
          if (errors == 0) $display("BENCH PASS");
          else $display("BENCH FAIL %s: %0d errors, first: %s", test_name, errors, first_error);
          $finish;
        end
        default: begin
          fail($sformatf("unknown script word %016h at %0d", word, pc - 1));
          $display("BENCH FAIL %s: bad script", test_name);
          $finish;
        end
      endcase
    end
  end

endmodule
