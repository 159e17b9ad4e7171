`timescale 1ns / 1ps

module events_lost_tb;

  localparam logic [2:0] OP_WRITE = 3'd1;
  localparam logic [2:0] OP_READ = 3'd2;
  localparam logic [7:0] ADDR_CTRL = 8'h00;
  localparam logic [7:0] ADDR_PULSE_HI = 8'h02;
  localparam logic [7:0] ADDR_PULSE_LO = 8'h03;
  localparam logic [7:0] ADDR_EVENT_DROPS = 8'h12;
  localparam int BURST = 30;

  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fab_rst_n = 1'b0;
  logic adc_valid = 1'b0;
  logic [11:0] adc_data = 12'd0;
  logic cmd_valid = 1'b0;
  logic [31:0] cmd_data = 32'd0;
  logic res_ready = 1'b1;
  wire cmd_ready;
  wire res_valid;
  wire [63:0] res_data;
  wire ifm_ready;
  wire [15:0] scan_out;
  wire [264:0] trace_out;

  fluorite_mpe dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .fab_clk(fab_clk),
    .fab_rst_n(fab_rst_n),
    .adc_valid(adc_valid),
    .adc_data(adc_data),
    .ifm_valid(1'b0),
    .ifm_position(48'd0),
    .ifm_increment(24'd0),
    .ifm_ready(ifm_ready),
    .trace_in(265'd0),
    .trace_out(trace_out),
    .cmd_valid(cmd_valid),
    .cmd_data(cmd_data),
    .cmd_ready(cmd_ready),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_ready(res_ready),
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  always #0.4545 core_clk = ~core_clk;
  always #1.25 fab_clk = ~fab_clk;

  int failures = 0;
  int checks = 0;

  task automatic check(input string what, input logic [31:0] seen, input logic [31:0] expected);
    checks++;
    if (seen !== expected) begin
      failures++;
      $display("events-lost: FAIL %s: seen %0d, expected %0d", what, seen, expected);
    end
  endtask

  // packets taken at the result port
  typedef struct {
    int number;
    logic lost;
    logic [1:0] zero;
    logic [12:0] peak;
  } pulse_event_t;

  pulse_event_t events[$];
  logic [63:0] responses[$];
  logic [63:0] first_word;
  logic packet_open = 1'b0;

  always @(posedge fab_clk) begin
    if (fab_rst_n !== 1'b1) begin
      packet_open <= 1'b0;
    end else if (res_valid === 1'b1 && res_ready === 1'b1) begin
      if (res_data[63]) begin
        first_word <= res_data;
        packet_open <= 1'b1;
      end else if (!packet_open) begin
        failures++;
        $display("events-lost: FAIL word %h outside a packet", res_data);
      end else begin
        packet_open <= 1'b0;
        if (first_word[62:60] == 3'd3)
          events.push_back('{int'(first_word[59:48]), res_data[61], res_data[63:62], res_data[60:48]});
        else if (first_word[62:60] == 3'd1) begin
          responses.push_back(first_word);
          responses.push_back(res_data);
        end else begin
          failures++;
          $display("events-lost: FAIL unexpected packet %h %h", first_word, res_data);
        end
      end
    end
  end

  task automatic send(input logic [31:0] word);
    cmd_data <= word;
    cmd_valid <= 1'b1;
    do @(posedge fab_clk); while (cmd_ready !== 1'b1);
    cmd_valid <= 1'b0;
  endtask

  task automatic command(input logic [2:0] opcode, input logic [7:0] address, input logic [47:0] value,
                         output logic [47:0] data);
    logic [63:0] word0;
    logic [63:0] word1;
    send({1'b1, opcode, 20'd0, address});
    if (opcode == OP_WRITE) begin
      send({8'd0, value[23:0]});
      send({8'd0, value[47:24]});
    end
    for (int waited = 0; waited < 500 && responses.size() < 2; waited++)
      @(posedge fab_clk);
    if (responses.size() < 2) begin
      $display("events-lost: FAIL, no response to opcode %0d at %h", opcode, address);
      $finish;
    end
    word0 = responses.pop_front();
    word1 = responses.pop_front();
    check($sformatf("error bit of opcode %0d at %h", opcode, address), word0[56], 0);
    data = word1[47:0];
  endtask

  // one pulse of two samples above PULSE_HI, ended by a sample under PULSE_LO
  logic [11:0] pulse_shape[3] = '{12'd200, 12'd200, 12'd0};

  task automatic pulses(input int count, input int gap);
    repeat (count) begin
      foreach (pulse_shape[index]) begin
        @(posedge core_clk);
        adc_valid <= 1'b1;
        adc_data <= pulse_shape[index];
      end
      repeat (gap) begin
        @(posedge core_clk);
        adc_valid <= 1'b1;
        adc_data <= 12'd0;
      end
    end
    @(posedge core_clk);
    adc_valid <= 1'b0;
  endtask

  task automatic drain();
    int size;
    do begin
      size = events.size();
      repeat (100) @(posedge fab_clk);
    end while (events.size() != size);
  endtask

  task automatic set_ready(input logic ready);
    @(posedge fab_clk);
    res_ready <= ready;
  endtask

  int sent = 0;
  int drops = 0;
  logic [47:0] data;

  // the events in order from number `from`, the lost flag expected only on the one at `flagged`
  task automatic expect_events(input string step, input int from, input int count, input int flagged);
    check({step, ": events"}, events.size(), count);
    foreach (events[index]) begin
      check($sformatf("%s: number of event %0d", step, from + index), events[index].number, (from + index) % 4096);
      check($sformatf("%s: lost flag of event %0d", step, from + index), events[index].lost, index == flagged);
      check($sformatf("%s: bits 63:62 of event %0d", step, from + index), events[index].zero, 0);
      check($sformatf("%s: peak of event %0d", step, from + index), events[index].peak, 200);
    end
    events.delete();
  endtask

  initial begin
    repeat (20) @(posedge fab_clk);
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    repeat (2000) begin
      @(posedge fab_clk);
      if (cmd_ready === 1'b1)
        break;
    end
    if (cmd_ready !== 1'b1) begin
      $display("events-lost: FAIL cmd_ready stays low after the resets");
      $finish;
    end

    command(OP_WRITE, ADDR_PULSE_HI, 48'd100, data);
    command(OP_WRITE, ADDR_PULSE_LO, 48'd50, data);
    command(OP_WRITE, ADDR_CTRL, 48'd2, data);

    // spaced pulses, none lost
    pulses(6, 40);
    sent += 6;
    drain();
    expect_events("spaced", 0, 6, -1);

    // with the result port stalled the queues fill and the rest of the burst is dropped, and the
    // oldest of the four events then waiting is the first to leave after the drop
    set_ready(1'b0);
    repeat (20) @(posedge fab_clk);
    pulses(BURST, 1);
    repeat (20) @(posedge fab_clk);
    set_ready(1'b1);
    drain();
    command(OP_READ, ADDR_EVENT_DROPS, 48'd0, data);
    drops = int'(data[15:0]);
    check("drops in the stalled burst, at least one", drops > 0, 1);
    expect_events("stalled", sent, BURST - drops, BURST - drops - 4);
    sent += BURST;

    // spaced again, numbered past the dropped events
    pulses(4, 40);
    drain();
    expect_events("after the drops", sent, 4, -1);
    sent += 4;

    // a reset of the packet path clears the flag with the queues
    set_ready(1'b0);
    repeat (20) @(posedge fab_clk);
    pulses(BURST, 1);
    repeat (20) @(posedge fab_clk);
    fab_rst_n = 1'b0;
    repeat (20) @(posedge fab_clk);
    fab_rst_n = 1'b1;
    res_ready <= 1'b1;
    repeat (2000) begin
      @(posedge fab_clk);
      if (cmd_ready === 1'b1)
        break;
    end
    check("cmd_ready after the packet reset", cmd_ready, 1);
    events.delete();
    sent += BURST;
    pulses(3, 40);
    drain();
    expect_events("after a packet reset", sent, 3, -1);

    if (failures == 0)
      $display("events-lost: pass, %0d checks", checks);
    else
      $display("events-lost: FAIL, %0d of %0d checks failed", failures, checks);
    $finish;
  end

  initial begin
    #200us;
    $display("events-lost: FAIL, timed out");
    $finish;
  end

endmodule
