`timescale 1ns / 100fs

module fluorite_mpe_tb;

  localparam int STIM_DEPTH = 65536;
  localparam int CMD_DEPTH = 16384;
  localparam int EXP_DEPTH = 65536;
  localparam int STEP_DEPTH = 8192;
  localparam int RX_DEPTH = 16384;
  localparam int SEGMENTS = 64;

  // inputs move a little after the edge that launched them, as from a register outside
  localparam real SKEW = 0.1;

  localparam int KIND_RESPONSE = 0;
  localparam int KIND_FIT = 1;
  localparam int KIND_EVENT = 2;

  // script operations, as written by tests/cases/gen_cases.py
  localparam int OP_END = 0;
  localparam int OP_STREAM = 1;
  localparam int OP_WAIT_STREAM = 2;
  localparam int OP_WAIT_CORE = 3;
  localparam int OP_CMD = 4;
  localparam int OP_RESP = 5;
  localparam int OP_CHECK = 6;
  localparam int OP_CHECKV = 7;
  localparam int OP_RES_READY = 8;
  localparam int OP_RESET = 9;
  localparam int OP_WAIT_SEQ = 10;
  localparam int OP_TARGET = 11;
  localparam int OP_PHASES = 12;
  localparam int OP_REQUIRE = 13;
  localparam int OP_FIGURE = 14;
  localparam int OP_RES_WORDS = 15;
  localparam int OP_WAIT_FAB = 16;
  localparam int OP_SWEEP = 17;
  localparam int OP_QUIET = 18;
  localparam int OP_CMD_GAPS = 19;
  localparam int OP_NOTE = 20;
  localparam int OP_SKIP = 21;
  localparam int OP_PRELOAD = 22;

  // ports
  logic core_clk;
  logic core_rst_n;
  logic fab_clk;
  logic fab_rst_n;
  logic adc_valid;
  logic [11:0] adc_data;
  logic ifm_valid;
  logic [47:0] ifm_position;
  logic [23:0] ifm_increment;
  wire ifm_ready;
  logic [264:0] trace_in;
  wire [264:0] trace_out;
  logic cmd_valid;
  logic [31:0] cmd_data;
  wire cmd_ready;
  wire res_valid;
  wire [63:0] res_data;
  logic res_ready;
  logic scan_en;
  logic [15:0] scan_in;
  wire [15:0] scan_out;

  fluorite_mpe dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .fab_clk(fab_clk),
    .fab_rst_n(fab_rst_n),
    .adc_valid(adc_valid),
    .adc_data(adc_data),
    .ifm_valid(ifm_valid),
    .ifm_position(ifm_position),
    .ifm_increment(ifm_increment),
    .ifm_ready(ifm_ready),
    .trace_in(trace_in),
    .trace_out(trace_out),
    .cmd_valid(cmd_valid),
    .cmd_data(cmd_data),
    .cmd_ready(cmd_ready),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_ready(res_ready),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run data
  logic [87:0] stim_mem [STIM_DEPTH];
  logic [31:0] cmd_mem [CMD_DEPTH];
  logic [63:0] exp_mem [EXP_DEPTH];
  logic [95:0] step_mem [STEP_DEPTH];

  string test_name;
  real period_ns;
  real core_high_ns;
  real core_low_ns;
  real reset_ns;
  int unsigned seed;
  int errors;
  bit checks_on;
  bit verbose;

  // own generator, so that runs repeat in every simulator
  int unsigned random_state;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL %0t %s", $realtime, message);
    if (errors >= 20) begin
      $display("BENCH FAIL too many errors");
      $finish;
    end
  endtask

  // clocks
  initial begin
    core_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    core_high_ns = $floor(period_ns * 500.0) / 1000.0;
    core_low_ns = period_ns - core_high_ns;
    forever begin
      #(core_low_ns) core_clk = 1'b1;
      #(core_high_ns) core_clk = 1'b0;
    end
  end

  initial begin
    fab_clk = 1'b0;
    #0.3705;
    forever #1.25 fab_clk = ~fab_clk;
  end

  longint unsigned core_cycles;
  longint unsigned fab_cycles;
  realtime last_core_edge;
  realtime last_fab_edge;

  always @(posedge core_clk) begin
    last_core_edge = $realtime;
    core_cycles <= core_cycles + 1;
  end

  always @(posedge fab_clk) begin
    last_fab_edge = $realtime;
    fab_cycles <= fab_cycles + 1;
  end

  // trace bus, checked at exactly two cycles in every run
  logic [264:0] trace_next;
  logic [87:0] drive_word;
  logic res_ready_next;
  logic [264:0] trace_d1;
  logic [264:0] trace_d2;
  int trace_edges;

  always @(posedge core_clk) begin
    logic [264:0] value;
    if (trace_edges >= 3 && trace_out !== trace_d2)
      fail($sformatf("trace_out %h, expected %h", trace_out, trace_d2));
    if (trace_edges < 3)
      trace_edges <= trace_edges + 1;
    for (int i = 0; i < 265; i += 32)
      value[i +: 32] = next_random();
    trace_d2 <= trace_d1;
    trace_d1 <= trace_in;
    trace_next <= value;
  end

  // every input moves SKEW after the edge that launched it
  always @(posedge core_clk) begin
    #(SKEW);
    trace_in = trace_next;
    adc_valid = drive_word[85];
    adc_data = drive_word[84:73];
    ifm_valid = drive_word[72];
    ifm_position = drive_word[71:24];
    ifm_increment = drive_word[23:0];
  end

  always @(posedge fab_clk) begin
    #(SKEW);
    res_ready = res_ready_next;
  end

  // ports closed while a reset pin is low, and only edges of their own clock move them
  int core_pin_low;
  int core_pin_high;
  int fab_core_pin_low;
  int fab_fab_pin_low;

  always @(posedge core_clk) begin
    if (checks_on && core_pin_low >= 3 && ifm_ready !== 1'b0)
      fail("ifm_ready high while core_rst_n is low");
    if (checks_on && core_rst_n && $isunknown(ifm_ready))
      fail("ifm_ready unknown");
    if (checks_on && core_pin_high >= 64 && ifm_ready !== 1'b1)
      fail("ifm_ready low with the core out of reset");
    core_pin_low <= core_rst_n ? 0 : core_pin_low + 1;
    core_pin_high <= !core_rst_n ? 0 : (core_pin_high < 1000 ? core_pin_high + 1 : core_pin_high);
  end

  always @(posedge fab_clk) begin
    if (checks_on && (fab_core_pin_low >= 3 || fab_fab_pin_low >= 3)) begin
      if (cmd_ready !== 1'b0)
        fail("cmd_ready high while a reset pin is low");
      if (res_valid !== 1'b0)
        fail("res_valid high while a reset pin is low");
    end
    if (checks_on && core_rst_n && fab_rst_n && ($isunknown(res_valid) || $isunknown(cmd_ready)))
      fail("res_valid or cmd_ready unknown");
    if (checks_on && res_valid === 1'b1 && $isunknown(res_data))
      fail("res_data unknown while valid");
    fab_core_pin_low <= core_rst_n ? 0 : fab_core_pin_low + 1;
    fab_fab_pin_low <= fab_rst_n ? 0 : fab_fab_pin_low + 1;
  end

  always @(ifm_ready or trace_out) begin
    if (checks_on && $realtime != last_core_edge)
      fail("core output moved between core edges");
  end

  always @(cmd_ready or res_valid or res_data) begin
    if (checks_on && $realtime != last_fab_edge)
      fail("fabric output moved between fabric edges");
  end

  // result port holds while stalled, unless a reset pin went low
  logic fab_quiet_resets;

  always @(posedge fab_clk)
    fab_quiet_resets <= core_rst_n && fab_rst_n;

  property result_held;
    @(posedge fab_clk) disable iff (!checks_on || !core_rst_n || !fab_rst_n || !fab_quiet_resets)
      res_valid && !res_ready |=> res_valid && $stable(res_data);
  endproperty

  assert property (result_held)
    else fail("res_valid or res_data moved while res_ready was low");

  // core stream driver
  int seg_start [SEGMENTS];
  int seg_count [SEGMENTS];
  int seg_head;
  int seg_tail;
  bit drive_active;
  int drive_index;
  int drive_end;
  int unsigned sample_count;
  longint unsigned burst_first_cycle;
  longint unsigned burst_last_cycle;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      drive_active <= 1'b0;
      seg_head <= seg_tail;
      sample_count <= 0;
      drive_word <= '0;
    end else begin
      int index;
      bit advance;
      index = drive_index;
      advance = 1'b0;
      if (drive_active) begin
        if (ifm_valid && !ifm_ready) begin
          if (adc_valid)
            fail("interferometer word refused beside a sample");
        end else begin
          if (adc_valid)
            sample_count <= sample_count + 1;
          burst_last_cycle <= core_cycles;
          advance = 1'b1;
        end
      end
      if (advance)
        index = drive_index + 1;
      if (!drive_active || (advance && index >= drive_end)) begin
        if (seg_head != seg_tail) begin
          if (!drive_active || !advance)
            burst_first_cycle <= core_cycles + 1;
          index = seg_start[seg_head % SEGMENTS];
          drive_end <= seg_start[seg_head % SEGMENTS] + seg_count[seg_head % SEGMENTS];
          seg_head <= seg_head + 1;
          drive_active <= 1'b1;
          drive_word <= stim_mem[index];
        end else begin
          drive_active <= 1'b0;
          drive_word <= '0;
        end
      end else if (advance) begin
        drive_word <= stim_mem[index];
      end
      drive_index <= index;
    end
  end

  // command driver
  int cmd_gap_chance;
  longint unsigned swap_cycles [256];
  int swaps_sent;
  int unsigned last_issue_count;

  // The caller is SKEW after a fabric edge, or anywhere for the first word of a run of
  // words; the word is offered SKEW after an edge and the task returns SKEW after the
  // edge that took it, so back-to-back words leave no gap.
  bit cmd_aligned;

  task automatic send_word(input logic [31:0] word, output bit sent);
    sent = 1'b0;
    if (!cmd_aligned) begin
      @(posedge fab_clk);
      #(SKEW);
    end
    if (cmd_gap_chance != 0)
      while ((next_random() & 255) < cmd_gap_chance) begin
        cmd_valid = 1'b0;
        @(posedge fab_clk);
        #(SKEW);
      end
    cmd_valid = 1'b1;
    cmd_data = word;
    forever begin
      @(posedge fab_clk);
      if (cmd_ready || !core_rst_n || !fab_rst_n) begin
        sent = cmd_ready;
        break;
      end
    end
    if (sent && word[31]) begin
      last_issue_count = sample_count;
      if (word[30:28] == 3'd3) begin
        swap_cycles[swaps_sent % 256] = core_cycles;
        swaps_sent++;
      end
    end
    if (sent && verbose)
      $display("%0t command word %h", $realtime, word);
    #(SKEW);
    cmd_valid = 1'b0;
    cmd_aligned = 1'b1;
  endtask

  task automatic send_words(input int address, input int count);
    bit sent;
    cmd_aligned = 1'b0;
    for (int i = 0; i < count; i++)
      send_word(cmd_mem[address + i], sent);
    cmd_aligned = 1'b0;
  endtask



  // result monitor
  logic [63:0] rx_words [3][RX_DEPTH];
  int rx_count [3];
  int rx_checked [3];
  longint unsigned fit_first_cycle [256];
  int fits_received;
  bit in_packet;
  bit packet_reset;
  bit must_start;
  int packet_kind;
  int packet_length;
  int packet_fill;
  logic [63:0] packet_words [20];
  int res_mode;
  int res_chance;
  int res_allow;
  int cut_packets;

  function automatic int kind_of(input logic [2:0] kind);
    case (kind)
      3'd1: return KIND_RESPONSE;
      3'd2: return KIND_FIT;
      3'd3: return KIND_EVENT;
      default: return -1;
    endcase
  endfunction

  always @(negedge core_rst_n or negedge fab_rst_n) begin
    if (in_packet)
      packet_reset = 1'b1;
  end

  always @(posedge core_rst_n or posedge fab_rst_n) begin
    if (in_packet)
      must_start = 1'b1;
  end

  always @(posedge fab_clk) begin
    if (checks_on && res_valid && res_ready) begin
      logic [63:0] word;
      word = res_data;
      if (word[63]) begin
        if (in_packet) begin
          if (packet_reset)
            cut_packets++;
          else
            fail($sformatf("start bit inside a result packet: %h", word));
        end
        in_packet = 1'b1;
        packet_reset = 1'b0;
        must_start = 1'b0;
        packet_kind = kind_of(word[62:60]);
        packet_fill = 0;
        if (packet_kind < 0) begin
          fail($sformatf("result packet of unknown type: %h", word));
          in_packet = 1'b0;
        end
        packet_length = packet_kind == KIND_FIT ? 3 + int'(word[47:43]) : 2;
        if (packet_kind == KIND_FIT && word[47:43] > 16)
          fail($sformatf("fit result with %0d lines", word[47:43]));
        if (packet_kind == KIND_FIT)
          fit_first_cycle[fits_received % 256] = core_cycles;
      end else if (!in_packet || must_start) begin
        fail($sformatf("result word without a start bit outside a packet: %h", word));
      end
      if (verbose)
        $display("%0t result word %h", $realtime, word);
      if (in_packet) begin
        packet_words[packet_fill] = word;
        packet_fill++;
        if (packet_fill == packet_length) begin
          for (int i = 0; i < packet_length; i++) begin
            rx_words[packet_kind][rx_count[packet_kind] % RX_DEPTH] = packet_words[i];
            rx_count[packet_kind]++;
          end
          if (packet_kind == KIND_FIT)
            fits_received++;
          in_packet = 1'b0;
        end
      end
      if (res_allow > 0) begin
        res_allow--;
        if (res_allow == 0)
          res_mode = 0;
      end
    end
    case (res_mode)
      0: res_ready_next <= 1'b0;
      1: res_ready_next <= 1'b1;
      default: res_ready_next <= (next_random() & 255) < res_chance;
    endcase
  end

  // waits and comparisons
  task automatic wait_words(input int kind, input int count, input int limit);
    int waited;
    waited = 0;
    while (rx_count[kind] - rx_checked[kind] < count) begin
      @(posedge fab_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("timed out waiting for %0d words of kind %0d (%0d there)",
                       count, kind, rx_count[kind] - rx_checked[kind]));
        $display("BENCH FAIL ending the run");
        $finish;
      end
    end
  endtask

  task automatic check_words(input int kind, input int address, input int count, input string what);
    wait_words(kind, count, 60000);
    for (int i = 0; i < count; i++) begin
      logic [63:0] seen;
      logic [63:0] expected;
      seen = rx_words[kind][(rx_checked[kind] + i) % RX_DEPTH];
      expected = exp_mem[address + i];
      if (seen !== expected)
        fail($sformatf("%s word %0d of %0d (kind %0d, received word %0d): seen %h, expected %h",
                       what, i, count, kind, rx_checked[kind] + i, seen, expected));
    end
    rx_checked[kind] += count;
  endtask

  task automatic wait_core(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_fab(input int count);
    repeat (count) @(posedge fab_clk);
  endtask

  // resets
  task automatic assert_resets(input int which);
    if (which & 1)
      core_rst_n = 1'b0;
    if (which & 2)
      fab_rst_n = 1'b0;
  endtask

  task automatic wait_ports_open(input int which);
    int waited;
    waited = 0;
    while (!(cmd_ready === 1'b1 && ((which & 1) == 0 || ifm_ready === 1'b1))) begin
      @(posedge fab_clk);
      waited++;
      if (waited > 2000) begin
        fail("ports did not open after a reset");
        break;
      end
    end
  endtask

  task automatic pulse_reset(input int which, input int offset_ps, input int flags);
    #(offset_ps * 1ps);
    assert_resets(which);
    #(reset_ns);
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    if (!(flags & 1))
      wait_ports_open(which);
  endtask

  // landing of a command inside the sample stream
  int landing_delay;
  bit landing_known;
  int variant;
  int phases_required;
  int phases_covered;

  // The landing sample of a command is the sample count at its transfer plus a fixed
  // delay, because no core edge ever meets a fabric edge. The first landing measures the
  // delay; later ones pick the fabric edge whose transfer lands on a wanted phase. A word
  // offered after this edge is taken two fabric edges later.
  function automatic int core_edges_before(input realtime limit);
    realtime moment;
    int count;
    count = 0;
    moment = last_core_edge + period_ns;
    while (moment < limit) begin
      count++;
      moment += period_ns;
    end
    return count;
  endfunction

  task automatic target(input int length, input int base, input int table_address);
    int wanted;
    int last_wanted;
    int slot;
    if (!landing_known) begin
      while (int'(sample_count) < base)
        @(posedge core_clk);
      return;
    end
    wanted = 0;
    for (int phase = 1; phase < 16; phase++)
      if (wanted == 0 && (phases_required & (1 << phase)) && !(phases_covered & (1 << phase)))
        wanted = phase;
    last_wanted = length;
    if (table_address != 0 && wanted != 0)
      for (int k = 0; k < length; k++)
        if (exp_mem[table_address + k] == wanted)
          last_wanted = k;

    // A slot that no fabric edge reaches is passed over, and the command lands in the
    // window anyway, so that a later attempt can try another alignment.
    forever begin
      @(posedge fab_clk);
      slot = int'(sample_count) + core_edges_before($realtime + 5.0) + landing_delay - base;
      if (slot >= length / 2 && (table_address == 0 || wanted == 0))
        return;
      if (slot >= 0 && slot < length && table_address != 0 && wanted != 0
          && exp_mem[table_address + slot] == wanted)
        return;
      if (slot > last_wanted || slot >= length)
        return;
    end
  endtask

  task automatic check_response(input int address, input int mode, input int window);
    logic [63:0] seen;
    logic [63:0] expected;
    int base;
    int seq;
    int table_address;
    table_address = mode == 1 ? int'(exp_mem[address + 2]) : 0;
    wait_words(KIND_RESPONSE, 2, 60000);
    seen = rx_words[KIND_RESPONSE][rx_checked[KIND_RESPONSE] % RX_DEPTH];
    expected = exp_mem[address];
    base = int'(expected[31:0]);
    seq = int'(seen[31:0]);
    if (mode == 0) begin
      if (seen !== expected)
        fail($sformatf("response word 0: seen %h, expected %h", seen, expected));
    end else begin
      if (seen[63:32] !== expected[63:32])
        fail($sformatf("response word 0: seen %h, expected %h", seen, expected));
      if (seq < base || seq >= base + window) begin
        fail($sformatf("response sequence number %0d outside %0d to %0d", seq, base, base + window - 1));
        variant = 0;
      end else begin
        variant = seq - base;
      end
      if (mode == 1) begin
        landing_delay = seq - int'(last_issue_count);
        landing_known = 1'b1;
        if (table_address != 0)
          phases_covered |= 1 << int'(exp_mem[table_address + variant]);
        $display("landing at sequence number %0d, issued at %0d, phase %0d", seq, last_issue_count,
                 table_address != 0 ? int'(exp_mem[table_address + variant]) : 0);
      end
    end
    rx_checked[KIND_RESPONSE]++;
    check_words(KIND_RESPONSE, address + 1, 1, "response");
  endtask

  // reset sweep across the crossing of a command packet
  task automatic sweep(input int which, input int steps);
    logic [47:0] origin_before;
    logic [47:0] origin_new;
    int kept;
    int lost;
    origin_before = 48'h0;
    kept = 0;
    lost = 0;
    for (int step = 0; step < steps; step++) begin
      int responses_before;
      int responses;
      bit sent;
      bit write_seen;
      int waited;
      logic [63:0] word0;
      logic [47:0] origin_read;
      origin_new = {8'h5a, 16'(step), 24'h00c0de} ^ {24'h0, 8'(which), 16'h0};
      wait_fab(4);
      responses_before = rx_count[KIND_RESPONSE];
      cmd_aligned = 1'b0;
      fork
        begin
          send_word({1'b1, 3'd1, 20'h0, 8'h04}, sent);
          if (sent && core_rst_n && fab_rst_n)
            send_word({8'h0, origin_new[23:0]}, sent);
          if (sent && core_rst_n && fab_rst_n)
            send_word({8'h0, origin_new[47:24]}, sent);
        end
        begin
          #(step * period_ns + 0.11);
          assert_resets(which);
        end
      join
      #(reset_ns);
      core_rst_n = 1'b1;
      fab_rst_n = 1'b1;
      wait_ports_open(which);
      write_seen = 1'b0;
      for (int i = responses_before; i < rx_count[KIND_RESPONSE]; i += 2) begin
        word0 = rx_words[KIND_RESPONSE][i % RX_DEPTH];
        if (word0[59:57] == 3'd1)
          write_seen = 1'b1;
        else
          fail($sformatf("sweep %0d step %0d: unexpected response %h before the reset", which, step, word0));
      end
      responses_before = rx_count[KIND_RESPONSE];
      cmd_aligned = 1'b0;
      send_word({1'b1, 3'd2, 20'h0, 8'h04}, sent);
      send_word({1'b1, 3'd2, 20'h0, 8'h15}, sent);
      send_word({1'b1, 3'd0, 20'h0, 8'h00}, sent);
      cmd_aligned = 1'b0;
      waited = 0;
      while (rx_count[KIND_RESPONSE] - responses_before < 6 && waited < 3000) begin
        @(posedge fab_clk);
        waited++;
      end
      wait_fab(20);
      responses = rx_count[KIND_RESPONSE] - responses_before;
      if (responses != 6) begin
        fail($sformatf("sweep %0d step %0d: %0d response words after the reset, expected 6", which, step, responses));
      end else begin
        word0 = rx_words[KIND_RESPONSE][responses_before % RX_DEPTH];
        origin_read = rx_words[KIND_RESPONSE][(responses_before + 1) % RX_DEPTH][47:0];
        if (word0[59:57] != 3'd2 || word0[55:48] != 8'h04)
          fail($sformatf("sweep %0d step %0d: first response %h is not the READ of ORIGIN", which, step, word0));
        if (which & 1) begin
          if (origin_read !== 48'h0)
            fail($sformatf("sweep %0d step %0d: ORIGIN %h after a core reset", which, step, origin_read));
        end else if (write_seen ? origin_read !== origin_new
                                : (origin_read !== origin_before && origin_read !== origin_new)) begin
          fail($sformatf("sweep %0d step %0d: ORIGIN %h, expected %h or %h", which, step, origin_read,
                         origin_before, origin_new));
        end
        word0 = rx_words[KIND_RESPONSE][(responses_before + 2) % RX_DEPTH];
        if (word0[59:57] != 3'd2 || rx_words[KIND_RESPONSE][(responses_before + 3) % RX_DEPTH] !== 64'h0)
          fail($sformatf("sweep %0d step %0d: FRAMING_ERRORS response %h %h", which, step, word0,
                         rx_words[KIND_RESPONSE][(responses_before + 3) % RX_DEPTH]));
        word0 = rx_words[KIND_RESPONSE][(responses_before + 4) % RX_DEPTH];
        if (word0[59:57] != 3'd0)
          fail($sformatf("sweep %0d step %0d: last response %h is not the NOP", which, step, word0));
        if (write_seen || origin_read === origin_new)
          kept++;
        else
          lost++;
        origin_before = origin_read;
      end
      rx_checked[KIND_RESPONSE] = rx_count[KIND_RESPONSE];
      if (rx_count[KIND_FIT] != rx_checked[KIND_FIT] || rx_count[KIND_EVENT] != rx_checked[KIND_EVENT])
        fail($sformatf("sweep %0d step %0d: unexpected fit or event", which, step));
    end

    // the window must reach from before the packet's crossing to after it
    $display("reset sweep %0d: the write was kept in %0d and lost in %0d steps", which, kept, lost);
    if (which == 2 && (kept == 0 || lost == 0))
      fail("the fabric reset sweep missed one side of the crossing");
  endtask

  // figures; a fit figure is taken for the swap and fit that lie the given count back
  task automatic figure(input int which, input int bound, input int back);
    if (which == 1) begin
      longint fit_cycles;
      if (fits_received <= back || swaps_sent <= back) begin
        fail($sformatf("no fit %0d back for fit_cycles", back));
        return;
      end
      fit_cycles = longint'(fit_first_cycle[(fits_received - 1 - back) % 256])
                   - longint'(swap_cycles[(swaps_sent - 1 - back) % 256]);
      $display("FIGURE fit_cycles %0d", fit_cycles);
      if (fit_cycles > bound)
        fail($sformatf("fit_cycles %0d above %0d", fit_cycles, bound));
    end else begin
      longint cycles;
      longint hits;
      longint rate;
      cycles = longint'(burst_last_cycle) - longint'(burst_first_cycle) + 1;
      hits = 0;
      for (int i = rx_count[KIND_FIT] - 1; i >= 0; i--)
        if (rx_words[KIND_FIT][i % RX_DEPTH][63]) begin
          hits = longint'(rx_words[KIND_FIT][i % RX_DEPTH][31:0]);
          break;
        end
      rate = cycles > 0 ? hits * 1000 / cycles : 0;
      $display("FIGURE samples_per_kcycle %0d", rate);
      if (rate != bound)
        fail($sformatf("samples_per_kcycle %0d over %0d cycles, expected %0d", rate, cycles, bound));
    end
  endtask

  task automatic check_quiet(input int cycles);
    wait_fab(cycles);
    for (int kind = 0; kind < 3; kind++)
      if (rx_count[kind] != rx_checked[kind])
        fail($sformatf("%0d unexpected result words of kind %0d, first %h", rx_count[kind] - rx_checked[kind],
                       kind, rx_words[kind][rx_checked[kind] % RX_DEPTH]));
  endtask

  // watchdog
  initial begin
    real limit_us;
    if (!$value$plusargs("watchdog_us=%f", limit_us))
      limit_us = 600.0;
    #(limit_us * 1000.0);
    $display("BENCH FAIL watchdog at %0t", $realtime);
    $finish;
  end

  // sequencer
  initial begin : sequencer
    int pc;
    logic [95:0] step;
    int op;
    int a;
    int b;
    int c;
    string prefix;

    errors = 0;
    checks_on = 1'b0;
    verbose = $test$plusargs("verbose");
    core_cycles = 0;
    fab_cycles = 0;
    trace_edges = 0;
    trace_in = '0;
    trace_d1 = '0;
    trace_d2 = '0;
    core_pin_low = 0;
    core_pin_high = 0;
    fab_core_pin_low = 0;
    fab_fab_pin_low = 0;
    seg_head = 0;
    seg_tail = 0;
    drive_active = 1'b0;
    drive_index = 0;
    drive_end = 0;
    sample_count = 0;
    burst_first_cycle = 0;
    burst_last_cycle = 0;
    cmd_gap_chance = 0;
    swaps_sent = 0;
    last_issue_count = 0;
    fits_received = 0;
    in_packet = 1'b0;
    packet_reset = 1'b0;
    must_start = 1'b0;
    packet_kind = 0;
    packet_length = 0;
    packet_fill = 0;
    res_mode = 1;
    res_chance = 256;
    res_allow = 0;
    cut_packets = 0;
    landing_delay = 0;
    landing_known = 1'b0;
    variant = 0;
    phases_required = 0;
    phases_covered = 0;
    for (int kind = 0; kind < 3; kind++) begin
      rx_count[kind] = 0;
      rx_checked[kind] = 0;
    end

    adc_valid = 1'b0;
    adc_data = '0;
    ifm_valid = 1'b0;
    ifm_position = '0;
    ifm_increment = '0;
    cmd_valid = 1'b0;
    cmd_data = '0;
    cmd_aligned = 1'b0;
    res_ready = 1'b1;
    res_ready_next = 1'b1;
    drive_word = '0;
    trace_next = '0;
    scan_en = 1'b0;
    scan_in = '0;
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;

    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    reset_ns = 64 * period_ns > 60.0 ? 64 * period_ns : 60.0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 32'h9e3779b9 ^ (seed * 32'h85ebca6b);
    if (random_state == 0)
      random_state = 1;
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL no +test given");
      $finish;
    end

    prefix = {"tests/cases/", test_name};
    for (int i = 0; i < STEP_DEPTH; i++)
      step_mem[i] = '0;
    $readmemh({prefix, ".stim"}, stim_mem);
    $readmemh({prefix, ".cmd"}, cmd_mem);
    $readmemh({prefix, ".exp"}, exp_mem);
    $readmemh({prefix, ".steps"}, step_mem);
    if (step_mem[0][95:88] != 8'(OP_NOTE)) begin
      $display("BENCH FAIL no script for test %s", test_name);
      $finish;
    end

    // both resets at their minimum length from whatever state the design starts in
    #(reset_ns);
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    checks_on = 1'b1;
    clock_gate_check::functional = 1'b1;
    wait_ports_open(3);

    pc = 0;
    forever begin
      step = step_mem[pc];
      op = int'(step[95:88]);
      a = int'(step[87:64]);
      b = int'(step[63:32]);
      c = int'(step[31:0]);
      pc++;
      case (op)
        OP_NOTE: ;
        OP_STREAM: begin
          seg_start[seg_tail % SEGMENTS] = b;
          seg_count[seg_tail % SEGMENTS] = c;
          seg_tail = seg_tail + 1;
        end
        OP_WAIT_STREAM: begin
          @(posedge core_clk);
          while (drive_active || seg_head != seg_tail)
            @(posedge core_clk);
        end
        OP_WAIT_CORE: wait_core(b);
        OP_WAIT_FAB: wait_fab(b);
        OP_CMD: send_words(b, c);
        OP_RESP: check_response(b, a, c);
        OP_CHECK: check_words(a, b, c, "result");
        OP_CHECKV: check_words(a, int'(exp_mem[b + variant][63:32]), int'(exp_mem[b + variant][31:0]),
                               $sformatf("variant %0d result", variant));
        OP_RES_READY: begin
          res_mode = a;
          res_chance = b;
          res_allow = 0;
        end
        OP_RES_WORDS: begin
          res_allow = a;
          res_mode = 1;
          while (res_allow > 0)
            @(posedge fab_clk);
        end
        OP_RESET: pulse_reset(a, b, c);
        OP_WAIT_SEQ: begin
          while (sample_count < b)
            @(posedge core_clk);
        end
        OP_TARGET: target(a, b, c);
        OP_PHASES: phases_required = a;
        OP_REQUIRE: begin
          if ((phases_covered & a) != a)
            fail($sformatf("landing phases covered %b, required %b", phases_covered, a));
        end
        OP_FIGURE: figure(a, b, c);
        OP_SWEEP: sweep(a, b);
        OP_QUIET: check_quiet(b);
        OP_CMD_GAPS: cmd_gap_chance = a;
        OP_SKIP: begin
          if ((phases_covered & a) == a)
            pc += b;
        end
        OP_PRELOAD: begin
          fakeram_preload::post(a, 8'(b), exp_mem[c]);
          wait_core(2);
        end
        OP_END: begin
          check_quiet(200);
          if (clock_gate_check::disabled_edges != 0)
            fail($sformatf("%0d edges of gated clocks while their enable was low, the first from %s",
                           clock_gate_check::disabled_edges, clock_gate_check::first_gate));
          if (errors == 0)
            $display("BENCH PASS");
          else
            $display("BENCH FAIL %0d errors", errors);
          $finish;
        end
        default: begin
          fail($sformatf("bad script step %h at %0d", step, pc - 1));
          $finish;
        end
      endcase
    end
  end

endmodule
