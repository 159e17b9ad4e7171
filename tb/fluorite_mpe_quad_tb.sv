`timescale 1ns / 100fs

package quad_bench;

  localparam int COPIES = 4;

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

  int errors = 0;


  // reset requests of the copies, applied once all of them have asked
  int reset_arrivals = 0;
  int reset_generation = 0;
  int reset_which [COPIES];
  int reset_offset_ps [COPIES];

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL %0t %s", $realtime, message);
    if (errors >= 20) begin
      $display("BENCH FAIL too many errors");
      $finish;
    end
  endfunction

  // A block case that resets cannot run beside others, because the copies share the reset
  // pins. The reset run gives every copy a tile case of the same shape instead.
  function automatic string case_of(input string test, input int round, input int copy);
    case (test)
      "workload": return copy == 0 ? "workload" : $sformatf("quad_workload_%0d", copy);
      "cases": return rotated_case(round, copy);
      "resets": return $sformatf("quad_resets_%0d", copy);
      "corners": return $sformatf("quad_corners_%0d", copy);
      default: return "";
    endcase
  endfunction

  // Over the seven rounds every copy runs each case of the block's bench that needs neither a
  // reset nor a preload. The three long cases share the first four rounds to keep the runs short.
  localparam int ROUNDS = 7;

  function automatic string rotated_case(input int round, input int copy);
    string longer [3];
    string shorter [4];
    int offset;
    longer = '{"swaps", "overspeed", "random"};
    shorter = '{"workload", "turnaround", "template", "config"};
    if (round < 0 || round >= ROUNDS)
      return "";
    offset = (copy - round + 4) % 4;
    if (round < 4)
      return offset < 3 ? longer[offset] : shorter[round];
    return shorter[(copy + round - 2) % 4];
  endfunction

endpackage

module quad_copy (
    input  int           copy,
    input  logic         core_clk,
    input  logic         fab_clk,
    input  logic         core_rst_n,
    input  logic         fab_rst_n,
    input  logic         checks_on,
    output logic         adc_valid,
    output logic [11:0]  adc_data,
    output logic         ifm_valid,
    output logic [47:0]  ifm_position,
    output logic [23:0]  ifm_increment,
    input  logic         ifm_ready,
    output logic         cmd_valid,
    output logic [31:0]  cmd_data,
    input  logic         cmd_ready,
    input  logic         res_valid,
    input  logic [63:0]  res_data,
    output logic         res_ready,
    output logic         done,
    output longint       fit_cycles_seen,
    output longint       sample_rate_seen
);

  import quad_bench::*;

  localparam int STIM_DEPTH = 65536;
  localparam int CMD_DEPTH = 16384;
  localparam int EXP_DEPTH = 65536;
  localparam int STEP_DEPTH = 8192;
  localparam int RX_DEPTH = 16384;
  localparam int SEGMENTS = 64;
  localparam real SKEW = 0.1;

  logic [87:0] stim_mem [STIM_DEPTH];
  logic [31:0] cmd_mem [CMD_DEPTH];
  logic [63:0] exp_mem [EXP_DEPTH];
  logic [95:0] step_mem [STEP_DEPTH];

  string case_name;
  real period_ns;
  int unsigned random_state;
  bit verbose;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic void copy_fail(input string message);
    fail($sformatf("copy %0d (%s): %s", copy, case_name, message));
  endfunction

  longint unsigned core_cycles = 0;
  realtime last_core_edge = 0;
  realtime last_fab_edge = 0;

  always @(posedge core_clk) begin
    last_core_edge = $realtime;
    core_cycles <= core_cycles + 1;
  end

  always @(posedge fab_clk)
    last_fab_edge = $realtime;

  // inputs move SKEW after the edge that launched them
  logic [87:0] drive_word = '0;
  logic res_ready_next = 1'b1;

  always @(posedge core_clk) begin
    #(SKEW);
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

  // ports closed while a pin is low, open once the core is out of reset
  int core_pin_low = 0;
  int core_pin_high = 0;
  int fab_core_pin_low = 0;
  int fab_fab_pin_low = 0;

  always @(posedge core_clk) begin
    if (checks_on && core_pin_low >= 3 && ifm_ready !== 1'b0)
      copy_fail("ifm_ready high while core_rst_n is low");
    if (checks_on && core_pin_high >= 64 && ifm_ready !== 1'b1)
      copy_fail("ifm_ready low with the core out of reset");
    core_pin_low <= core_rst_n ? 0 : core_pin_low + 1;
    core_pin_high <= !core_rst_n ? 0 : (core_pin_high < 1000 ? core_pin_high + 1 : core_pin_high);
  end

  always @(posedge fab_clk) begin
    if (checks_on && (fab_core_pin_low >= 3 || fab_fab_pin_low >= 3) && (cmd_ready !== 1'b0 || res_valid !== 1'b0))
      copy_fail("cmd_ready or res_valid high while a reset pin is low");
    if (checks_on && core_rst_n && fab_rst_n && ($isunknown(res_valid) || $isunknown(cmd_ready)))
      copy_fail("res_valid or cmd_ready unknown");
    if (checks_on && res_valid === 1'b1 && $isunknown(res_data))
      copy_fail("res_data unknown while valid");
    fab_core_pin_low <= core_rst_n ? 0 : fab_core_pin_low + 1;
    fab_fab_pin_low <= fab_rst_n ? 0 : fab_fab_pin_low + 1;
  end

  always @(ifm_ready) begin
    if (checks_on && $realtime != last_core_edge)
      copy_fail("ifm_ready moved between core edges");
  end

  always @(cmd_ready or res_valid or res_data) begin
    if (checks_on && $realtime != last_fab_edge)
      copy_fail("fabric output moved between fabric edges");
  end

  // result port holds while stalled, unless a reset pin is or was low
  bit stalled = 1'b0;
  logic [63:0] stalled_word;

  always @(posedge fab_clk) begin
    if (checks_on && stalled && core_rst_n && fab_rst_n && (res_valid !== 1'b1 || res_data !== stalled_word))
      copy_fail("res_valid or res_data moved while res_ready was low");
    stalled <= res_valid === 1'b1 && res_ready === 1'b0 && core_rst_n && fab_rst_n;
    stalled_word <= res_data;
  end

  // sample stream
  int seg_start [SEGMENTS];
  int seg_count [SEGMENTS];
  int seg_head = 0;
  int seg_tail = 0;
  bit drive_active = 1'b0;
  int drive_index = 0;
  int drive_end = 0;
  int unsigned sample_count = 0;
  longint unsigned burst_first_cycle = 0;
  longint unsigned burst_last_cycle = 0;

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
            copy_fail("interferometer word refused beside a sample");
        end else begin
          if (adc_valid)
            sample_count <= sample_count + 1;
          burst_last_cycle <= core_cycles;
          advance = 1'b1;
        end
      end
      if (advance)
        index++;
      if (!drive_active || (advance && index >= drive_end)) begin
        if (seg_head != seg_tail) begin
          if (!drive_active || !advance)
            burst_first_cycle <= core_cycles + 1;
          index = seg_start[seg_head % SEGMENTS];
          drive_end <= index + seg_count[seg_head % SEGMENTS];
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

  // commands
  int cmd_gap_chance = 0;
  longint unsigned swap_cycles [256];
  int swaps_sent = 0;
  int unsigned last_issue_count = 0;
  bit cmd_aligned = 1'b0;

  // Inside a run of words the task is called SKEW after a fabric edge. It offers the word SKEW
  // after an edge and returns SKEW after the edge that took it, so words follow back to back.
  task automatic send_word(input logic [31:0] word);
    bit sent;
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
    // a word waits at most about 2,600 fabric cycles, behind a running fit
    for (int waited = 0; ; waited++) begin
      @(posedge fab_clk);
      if (cmd_ready || !core_rst_n || !fab_rst_n) begin
        sent = cmd_ready;
        break;
      end
      if (waited == 20000) begin
        copy_fail($sformatf("command word %h not taken in 20,000 fabric cycles", word));
        $finish;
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
      $display("%0t copy %0d command word %h", $realtime, copy, word);
    #(SKEW);
    cmd_valid = 1'b0;
    cmd_aligned = 1'b1;
  endtask

  task automatic send_words(input int address, input int count);
    cmd_aligned = 1'b0;
    for (int i = 0; i < count; i++)
      send_word(cmd_mem[address + i]);
    cmd_aligned = 1'b0;
  endtask

  // result monitor
  logic [63:0] rx_words [3][RX_DEPTH];
  int rx_count [3] = '{0, 0, 0};
  int rx_checked [3] = '{0, 0, 0};
  longint unsigned fit_first_cycle [256];
  int fits_received = 0;
  bit in_packet = 1'b0;
  bit packet_cut = 1'b0;
  bit must_start = 1'b0;
  int packet_kind = 0;
  int packet_length = 0;
  int packet_fill = 0;
  logic [63:0] packet_words [20];
  int res_mode = 1;
  int res_chance = 256;
  int res_allow = 0;

  always @(negedge core_rst_n or negedge fab_rst_n) begin
    if (in_packet)
      packet_cut = 1'b1;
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
        if (in_packet && !packet_cut)
          copy_fail($sformatf("start bit inside a result packet: %h", word));
        in_packet = 1'b1;
        packet_cut = 1'b0;
        must_start = 1'b0;
        packet_fill = 0;
        case (word[62:60])
          3'd1: packet_kind = KIND_RESPONSE;
          3'd2: packet_kind = KIND_FIT;
          3'd3: packet_kind = KIND_EVENT;
          default: begin
            copy_fail($sformatf("result packet of unknown type: %h", word));
            in_packet = 1'b0;
          end
        endcase
        packet_length = packet_kind == KIND_FIT ? 3 + int'(word[47:43]) : 2;
        if (packet_kind == KIND_FIT && word[47:43] > 16)
          copy_fail($sformatf("fit result with %0d lines", word[47:43]));
        if (packet_kind == KIND_FIT)
          fit_first_cycle[fits_received % 256] = core_cycles;
      end else if (!in_packet || must_start) begin
        copy_fail($sformatf("result word without a start bit outside a packet: %h", word));
      end
      if (verbose)
        $display("%0t copy %0d result word %h", $realtime, copy, word);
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

  // checks against the expected words
  task automatic wait_words(input int kind, input int count, input int limit);
    int waited;
    waited = 0;
    while (rx_count[kind] - rx_checked[kind] < count) begin
      @(posedge fab_clk);
      waited++;
      if (waited > limit) begin
        copy_fail($sformatf("timed out waiting for %0d words of kind %0d (%0d there)", count, kind,
                            rx_count[kind] - rx_checked[kind]));
        $display("BENCH FAIL ending the run");
        $finish;
      end
    end
  endtask

  task automatic check_words(input int kind, input int address, input int count, input string what);
    wait_words(kind, count, 60000);
    for (int i = 0; i < count; i++) begin
      logic [63:0] seen;
      seen = rx_words[kind][(rx_checked[kind] + i) % RX_DEPTH];
      if (seen !== exp_mem[address + i])
        copy_fail($sformatf("%s word %0d of %0d (kind %0d, received word %0d): seen %h, expected %h", what, i,
                            count, kind, rx_checked[kind] + i, seen, exp_mem[address + i]));
    end
    rx_checked[kind] += count;
  endtask

  task automatic check_quiet(input int cycles);
    repeat (cycles) @(posedge fab_clk);
    for (int kind = 0; kind < 3; kind++)
      if (rx_count[kind] != rx_checked[kind])
        copy_fail($sformatf("%0d unexpected result words of kind %0d, first %h", rx_count[kind] - rx_checked[kind],
                            kind, rx_words[kind][rx_checked[kind] % RX_DEPTH]));
  endtask

  // landing of a command in the sample stream
  int landing_delay = 0;
  bit landing_known = 1'b0;
  int variant = 0;
  int phases_required = 0;
  int phases_covered = 0;

  // The landing sample is the sample count at the transfer plus a fixed delay, because no
  // core edge meets a fabric edge. The first landing measures the delay, and later ones
  // wait for the fabric edge whose transfer lands on a wanted phase.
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
    forever begin
      @(posedge fab_clk);
      slot = int'(sample_count) + core_edges_before($realtime + 5.0) + landing_delay - base;
      if (slot >= length / 2 && (table_address == 0 || wanted == 0))
        return;
      if (slot >= 0 && slot < length && table_address != 0 && wanted != 0 && exp_mem[table_address + slot] == wanted)
        return;
      if (slot > last_wanted || slot >= length)
        return;
    end
  endtask

  // mode 0 exact, 1 a landing in a window that measures the delay, 2 a landing in a window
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
        copy_fail($sformatf("response word 0: seen %h, expected %h", seen, expected));
    end else begin
      if (seen[63:32] !== expected[63:32])
        copy_fail($sformatf("response word 0: seen %h, expected %h", seen, expected));
      if (seq < base || seq >= base + window) begin
        copy_fail($sformatf("response sequence number %0d outside %0d to %0d", seq, base, base + window - 1));
        variant = 0;
      end else begin
        variant = seq - base;
      end
      if (mode == 1) begin
        landing_delay = seq - int'(last_issue_count);
        landing_known = 1'b1;
        if (table_address != 0)
          phases_covered |= 1 << int'(exp_mem[table_address + variant]);
      end
    end
    rx_checked[KIND_RESPONSE]++;
    check_words(KIND_RESPONSE, address + 1, 1, "response");
  endtask

  // reset pins are shared, so a copy asks and waits until every copy has asked
  task automatic request_reset(input int which, input int offset_ps, input int flags);
    int generation;
    generation = reset_generation;
    reset_which[copy] = which;
    reset_offset_ps[copy] = offset_ps;
    reset_arrivals++;
    while (reset_generation == generation)
      @(posedge core_clk);
    if (!(flags & 1))
      wait_ports_open(which);
  endtask

  task automatic wait_ports_open(input int which);
    int waited;
    waited = 0;
    while (!(cmd_ready === 1'b1 && ((which & 1) == 0 || ifm_ready === 1'b1))) begin
      @(posedge fab_clk);
      waited++;
      // stop here, because every later step of the script would wait out the watchdog
      if (waited > 2000) begin
        copy_fail("ports did not open after a reset");
        $finish;
      end
    end
  endtask

  // a fit figure is taken for the swap and the fit that lie the given count back
  task automatic figure(input int which, input int bound, input int back);
    if (which == 1) begin
      longint cycles;
      if (fits_received <= back || swaps_sent <= back) begin
        copy_fail($sformatf("no fit %0d back for fit_cycles", back));
        return;
      end
      cycles = longint'(fit_first_cycle[(fits_received - 1 - back) % 256])
               - longint'(swap_cycles[(swaps_sent - 1 - back) % 256]);
      $display("copy %0d fit_cycles %0d", copy, cycles);
      if (cycles > bound)
        copy_fail($sformatf("fit_cycles %0d above %0d", cycles, bound));
      if (cycles > fit_cycles_seen)
        fit_cycles_seen = cycles;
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
      $display("copy %0d samples_per_kcycle %0d over %0d cycles", copy, rate, cycles);
      if (rate != bound)
        copy_fail($sformatf("samples_per_kcycle %0d, expected %0d", rate, bound));
      if (sample_rate_seen < 0 || rate < sample_rate_seen)
        sample_rate_seen = rate;
    end
  endtask

  // script
  initial begin : sequencer
    string test;
    int round;
    int unsigned seed;
    int pc;
    logic [95:0] step;
    int op;
    int a;
    int b;
    int c;

    done = 1'b0;
    fit_cycles_seen = -1;
    sample_rate_seen = -1;
    adc_valid = 1'b0;
    adc_data = '0;
    ifm_valid = 1'b0;
    ifm_position = '0;
    ifm_increment = '0;
    cmd_valid = 1'b0;
    cmd_data = '0;
    res_ready = 1'b1;
    #0.01;
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 32'h9e3779b9 ^ (seed * 32'h85ebca6b) ^ (copy * 32'h27d4eb2f);
    if (random_state == 0)
      random_state = 1;
    if (!$value$plusargs("test=%s", test))
      test = "";
    if (!$value$plusargs("round=%d", round))
      round = 0;
    case_name = case_of(test, round, copy);
    // +caseK=NAME runs case NAME on copy K instead, to repeat one copy's failure
    void'($value$plusargs($sformatf("case%0d=%%s", copy), case_name));
    if (case_name == "") begin
      $display("BENCH FAIL no case for +test=%s", test);
      $finish;
    end

    for (int i = 0; i < STEP_DEPTH; i++)
      step_mem[i] = '0;
    $readmemh({"tests/cases/", case_name, ".stim"}, stim_mem);
    $readmemh({"tests/cases/", case_name, ".cmd"}, cmd_mem);
    $readmemh({"tests/cases/", case_name, ".exp"}, exp_mem);
    $readmemh({"tests/cases/", case_name, ".steps"}, step_mem);
    if (step_mem[0][95:88] != 8'(OP_NOTE)) begin
      $display("BENCH FAIL no script for case %s", case_name);
      $finish;
    end
    $display("copy %0d runs %s", copy, case_name);

    wait (checks_on);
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
        OP_WAIT_CORE: repeat (b) @(posedge core_clk);
        OP_WAIT_FAB: repeat (b) @(posedge fab_clk);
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
        OP_RESET: request_reset(a, b, c);
        OP_WAIT_SEQ: begin
          while (sample_count < b)
            @(posedge core_clk);
        end
        OP_TARGET: target(a, b, c);
        OP_PHASES: phases_required = a;
        OP_REQUIRE: begin
          if ((phases_covered & a) != a)
            copy_fail($sformatf("landing phases covered %b, required %b", phases_covered, a));
        end
        OP_FIGURE: figure(a, b, c);
        OP_QUIET: check_quiet(b);
        OP_CMD_GAPS: cmd_gap_chance = a;
        OP_SKIP: begin
          if ((phases_covered & a) == a)
            pc += b;
        end
        OP_END: begin
          check_quiet(200);
          done = 1'b1;
          break;
        end
        default: begin
          // sweeps and preloads reach one block alone, which the tile cannot offer
          copy_fail($sformatf("script step %h at %0d cannot run in the tile", step, pc - 1));
          $finish;
        end
      endcase
    end
  end

endmodule

module fluorite_mpe_quad_tb;

  import quad_bench::*;

  localparam int TRACE_STAGES = 8;
  localparam int TRACE_DEPTH = 12;
  localparam int SHIFT_CYCLES = 16;
  localparam real SKEW = 0.1;

  logic core_clk;
  logic core_rst_n;
  logic fab_clk;
  logic fab_rst_n;
  logic [COPIES-1:0] adc_valid;
  logic [11:0] adc_data [COPIES];
  logic [COPIES-1:0] ifm_valid;
  logic [47:0] ifm_position [COPIES];
  logic [23:0] ifm_increment [COPIES];
  wire [COPIES-1:0] ifm_ready;
  logic [COPIES-1:0] cmd_valid;
  logic [31:0] cmd_data [COPIES];
  wire [COPIES-1:0] cmd_ready;
  wire [COPIES-1:0] res_valid;
  wire [63:0] res_data [COPIES];
  logic [COPIES-1:0] res_ready;
  logic [264:0] trace_in;
  wire [264:0] trace_out;
  logic scan_en;
  logic [63:0] scan_in;
  wire [63:0] scan_out;

  fluorite_mpe_quad dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .fab_clk(fab_clk),
    .fab_rst_n(fab_rst_n),
    .adc0_valid(adc_valid[0]),
    .adc0_data(adc_data[0]),
    .ifm0_valid(ifm_valid[0]),
    .ifm0_position(ifm_position[0]),
    .ifm0_increment(ifm_increment[0]),
    .ifm0_ready(ifm_ready[0]),
    .cmd0_valid(cmd_valid[0]),
    .cmd0_data(cmd_data[0]),
    .cmd0_ready(cmd_ready[0]),
    .res0_valid(res_valid[0]),
    .res0_data(res_data[0]),
    .res0_ready(res_ready[0]),
    .adc1_valid(adc_valid[1]),
    .adc1_data(adc_data[1]),
    .ifm1_valid(ifm_valid[1]),
    .ifm1_position(ifm_position[1]),
    .ifm1_increment(ifm_increment[1]),
    .ifm1_ready(ifm_ready[1]),
    .cmd1_valid(cmd_valid[1]),
    .cmd1_data(cmd_data[1]),
    .cmd1_ready(cmd_ready[1]),
    .res1_valid(res_valid[1]),
    .res1_data(res_data[1]),
    .res1_ready(res_ready[1]),
    .adc2_valid(adc_valid[2]),
    .adc2_data(adc_data[2]),
    .ifm2_valid(ifm_valid[2]),
    .ifm2_position(ifm_position[2]),
    .ifm2_increment(ifm_increment[2]),
    .ifm2_ready(ifm_ready[2]),
    .cmd2_valid(cmd_valid[2]),
    .cmd2_data(cmd_data[2]),
    .cmd2_ready(cmd_ready[2]),
    .res2_valid(res_valid[2]),
    .res2_data(res_data[2]),
    .res2_ready(res_ready[2]),
    .adc3_valid(adc_valid[3]),
    .adc3_data(adc_data[3]),
    .ifm3_valid(ifm_valid[3]),
    .ifm3_position(ifm_position[3]),
    .ifm3_increment(ifm_increment[3]),
    .ifm3_ready(ifm_ready[3]),
    .cmd3_valid(cmd_valid[3]),
    .cmd3_data(cmd_data[3]),
    .cmd3_ready(cmd_ready[3]),
    .res3_valid(res_valid[3]),
    .res3_data(res_data[3]),
    .res3_ready(res_ready[3]),
    .trace_in(trace_in),
    .trace_out(trace_out),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  logic checks_on;
  logic [COPIES-1:0] done;
  longint fit_cycles_seen [COPIES];
  longint sample_rate_seen [COPIES];

  for (genvar k = 0; k < COPIES; k++) begin : copies
    quad_copy driver (
      .copy(k),
      .core_clk(core_clk),
      .fab_clk(fab_clk),
      .core_rst_n(core_rst_n),
      .fab_rst_n(fab_rst_n),
      .checks_on(checks_on),
      .adc_valid(adc_valid[k]),
      .adc_data(adc_data[k]),
      .ifm_valid(ifm_valid[k]),
      .ifm_position(ifm_position[k]),
      .ifm_increment(ifm_increment[k]),
      .ifm_ready(ifm_ready[k]),
      .cmd_valid(cmd_valid[k]),
      .cmd_data(cmd_data[k]),
      .cmd_ready(cmd_ready[k]),
      .res_valid(res_valid[k]),
      .res_data(res_data[k]),
      .res_ready(res_ready[k]),
      .done(done[k]),
      .fit_cycles_seen(fit_cycles_seen[k]),
      .sample_rate_seen(sample_rate_seen[k])
    );
  end

  real period_ns;
  real reset_ns;
  int unsigned random_state;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // clocks
  initial begin
    real high_ns;
    core_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high_ns) core_clk = 1'b1;
      #(high_ns) core_clk = 1'b0;
    end
  end

  initial begin
    fab_clk = 1'b0;
    #0.3705;
    forever #1.25 fab_clk = ~fab_clk;
  end

  // a fresh trace word every core cycle, found again at trace_out
  logic [264:0] trace_next;
  logic [264:0] trace_sent [TRACE_DEPTH];
  int trace_edges = 0;
  int trace_checked = 0;
  int trace_latency = 0;
  realtime last_core_edge = 0;

  always @(posedge core_clk) begin
    int found;
    last_core_edge = $realtime;
    if (trace_edges >= TRACE_DEPTH) begin
      found = 0;
      for (int i = TRACE_DEPTH - 1; i >= 0; i--)
        if (trace_out === trace_sent[i])
          found = i + 1;
      if (found != TRACE_STAGES)
        fail($sformatf("trace_out %h is the word of %0d cycles before, expected %0d (0: none of the last %0d)",
                       trace_out, found, TRACE_STAGES, TRACE_DEPTH));
      if (trace_checked == 0 || found != TRACE_STAGES)
        trace_latency = found;
      trace_checked++;
    end else begin
      trace_edges++;
    end
    for (int i = TRACE_DEPTH - 1; i > 0; i--)
      trace_sent[i] = trace_sent[i - 1];
    trace_sent[0] = trace_in;
    for (int i = 0; i < 265; i += 32)
      trace_next[i +: 32] = next_random();
  end

  always @(posedge core_clk) begin
    #(SKEW);
    trace_in = trace_next;
  end

  always @(trace_out) begin
    if (checks_on && $realtime != last_core_edge)
      fail("trace_out moved between core edges");
  end

  // shared resets, once every copy has asked for the same one
  task automatic pulse_reset(input int which, input int offset_ps);
    #(offset_ps * 1ps);
    if (which & 1)
      core_rst_n = 1'b0;
    if (which & 2)
      fab_rst_n = 1'b0;
    #(reset_ns);
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
  endtask

  initial begin : resets
    forever begin
      @(posedge core_clk);
      if (reset_arrivals > 0 && done != '0) begin
        fail($sformatf("%0d copies wait for a reset that a finished copy will never ask for", reset_arrivals));
        $finish;
      end
      if (reset_arrivals == COPIES) begin
        for (int k = 1; k < COPIES; k++)
          if (reset_which[k] != reset_which[0] || reset_offset_ps[k] != reset_offset_ps[0])
            fail($sformatf("copy %0d asks for reset %0d at %0d ps, copy 0 for reset %0d at %0d ps", k,
                           reset_which[k], reset_offset_ps[k], reset_which[0], reset_offset_ps[0]));
        $display("%0t reset %0d", $realtime, reset_which[0]);
        pulse_reset(reset_which[0], reset_offset_ps[0]);
        reset_arrivals = 0;
        reset_generation++;
      end
    end
  end

  // watchdog
  initial begin
    real limit_us;
    if (!$value$plusargs("watchdog_us=%f", limit_us))
      limit_us = 400.0;
    #(limit_us * 1000.0);
    $display("BENCH FAIL watchdog at %0t", $realtime);
    $finish;
  end

  // A run ends 20 us after its first failure, because a copy that has failed often waits for
  // words that never come.
  initial begin
    wait (errors > 0);
    #20000;
    $display("BENCH FAIL %0d errors, stopped 20 us after the first", errors);
    $finish;
  end

  // SHIFT_CYCLES cycles with scan_en high from the next core edge on, in which the SRAM models
  // count the memories clocked and the edges with a chip enable not low
  task automatic shift_check(input string when);
    sram_shift_check::srams_clocked = 0;
    sram_shift_check::enabled_edges = 0;
    sram_shift_check::first_sram = "";
    sram_shift_check::shift_number++;
    @(posedge core_clk);
    #(SKEW);
    scan_en = 1'b1;
    sram_shift_check::shifting = 1'b1;
    repeat (SHIFT_CYCLES) begin
      @(posedge core_clk);
      #(SKEW);
      scan_in = {next_random(), next_random()};
    end
    scan_en = 1'b0;
    sram_shift_check::shifting = 1'b0;
    if (sram_shift_check::srams != COPIES * 9 || sram_shift_check::srams_clocked != COPIES * 9)
      fail($sformatf("shift %s: %0d SRAMs modelled and %0d of them clocked, expected %0d", when,
                     sram_shift_check::srams, sram_shift_check::srams_clocked, COPIES * 9));
    if (sram_shift_check::enabled_edges != 0)
      fail($sformatf("shift %s: %0d SRAM edges with the chip enable not low while scan_en was high, the first at %s",
                     when, sram_shift_check::enabled_edges, sram_shift_check::first_sram));
    $display("shift %s, %0d cycles: %0d SRAMs clocked, none enabled", when, SHIFT_CYCLES,
             sram_shift_check::srams_clocked);
  endtask

  initial begin : sequencer
    int unsigned seed;
    longint fit_cycles;
    longint sample_rate;

    $timeformat(-9, 3, " ns", 0);
    checks_on = 1'b0;
    trace_in = '0;
    trace_next = '0;
    for (int i = 0; i < TRACE_DEPTH; i++)
      trace_sent[i] = '0;
    scan_en = 1'b0;
    scan_in = '0;
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 32'h7f4a7c15 ^ (seed * 32'h85ebca6b);
    if (random_state == 0)
      random_state = 1;

    // shortest reset the pins allow, 64 core and 24 fabric cycles
    reset_ns = 64 * period_ns > 24 * 2.5 ? 64 * period_ns : 24 * 2.5;
    #(reset_ns);
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;

    // Each copy clears its profile banks in the 256 cycles after a core reset, with their chip
    // enables requested. A shift in that time must find every SRAM's enable held low, and a
    // second reset then starts the run afresh.
    repeat (8) @(posedge core_clk);
    shift_check("while the banks clear");
    #(reset_ns);
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    #(reset_ns);
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    checks_on = 1'b1;
    clock_gate_check::functional = 1'b1;

    wait (&done);
    if (clock_gate_check::disabled_edges != 0)
      fail($sformatf("%0d edges of gated clocks while their enable was low, the first from %s",
                     clock_gate_check::disabled_edges, clock_gate_check::first_gate));
    if (trace_checked < 1000)
      fail($sformatf("trace bus checked in %0d cycles only", trace_checked));

    // The run's functional checks are over. A second shift, with the copies idle, must find
    // no SRAM enabled either.
    checks_on = 1'b0;
    clock_gate_check::functional = 1'b0;
    shift_check("at the end of the run");

    fit_cycles = -1;
    sample_rate = -1;
    for (int k = 0; k < COPIES; k++) begin
      if (fit_cycles_seen[k] > fit_cycles)
        fit_cycles = fit_cycles_seen[k];
      if (sample_rate_seen[k] >= 0 && (sample_rate < 0 || sample_rate_seen[k] < sample_rate))
        sample_rate = sample_rate_seen[k];
    end

    // tile figures only where every copy measured them
    if (fit_cycles_seen[0] >= 0 && fit_cycles_seen[1] >= 0 && fit_cycles_seen[2] >= 0 && fit_cycles_seen[3] >= 0)
      $display("FIGURE fit_cycles %0d", fit_cycles);
    if (sample_rate_seen[0] >= 0 && sample_rate_seen[1] >= 0 && sample_rate_seen[2] >= 0 && sample_rate_seen[3] >= 0)
      $display("FIGURE samples_per_kcycle %0d", sample_rate);
    $display("trace bus checked in %0d core cycles", trace_checked);
    $display("FIGURE trace_latency_cycles %0d", trace_latency);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
