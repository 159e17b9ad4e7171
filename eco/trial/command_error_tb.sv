`timescale 1ns / 1ps

module command_error_tb;

  localparam logic [2:0] OP_NOP = 3'd0;
  localparam logic [2:0] OP_WRITE = 3'd1;
  localparam logic [2:0] OP_READ = 3'd2;
  localparam logic [7:0] ADDR_STATUS = 8'h10;
  localparam logic [7:0] ADDR_SAMPLE_SEQ = 8'h14;

  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fab_rst_n = 1'b0;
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
    .adc_valid(1'b0),
    .adc_data(12'd0),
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

  task automatic check(input string what, input logic seen, input logic expected);
    checks++;
    if (seen !== expected) begin
      failures++;
      $display("command-error: FAIL %s: seen %b, expected %b", what, seen, expected);
    end
  endtask

  task automatic send(input logic [31:0] word);
    cmd_data <= word;
    cmd_valid <= 1'b1;
    do @(posedge fab_clk); while (cmd_ready !== 1'b1);
    cmd_valid <= 1'b0;
  endtask

  // one command and its two-word response
  task automatic command(input logic [2:0] opcode, input logic [7:0] address, input logic [47:0] value,
                         output logic error, output logic [47:0] data);
    logic [63:0] words [2];
    int waited;
    send({1'b1, opcode, 20'd0, address});
    if (opcode == OP_WRITE) begin
      send({8'd0, value[23:0]});
      send({8'd0, value[47:24]});
    end
    for (int index = 0; index < 2; index++) begin
      waited = 0;
      do begin
        @(posedge fab_clk);
        waited++;
      end while (res_valid !== 1'b1 && waited < 500);
      if (res_valid !== 1'b1) begin
        failures++;
        $display("command-error: FAIL no response to opcode %0d at %h", opcode, address);
        $finish;
      end
      words[index] = res_data;
    end
    if (words[0][63:57] !== {1'b1, 3'd1, opcode} || words[1][63] !== 1'b0) begin
      failures++;
      $display("command-error: FAIL response %h %h is not one to opcode %0d", words[0], words[1], opcode);
    end
    error = words[0][56];
    data = words[1][47:0];
  endtask

  function automatic logic flag_of(input logic [47:0] status);
    return status[7];
  endfunction

  logic error;
  logic [47:0] data;

  task automatic expect_flag(input string step, input logic expected);
    command(OP_READ, ADDR_STATUS, 48'd0, error, data);
    check({step, ": STATUS read error bit"}, error, 1'b0);
    check({step, ": STATUS bit 7"}, flag_of(data), expected);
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
      $display("command-error: FAIL cmd_ready stays low after the resets");
      $finish;
    end

    expect_flag("after reset", 1'b0);

    command(OP_READ, 8'h09, 48'd0, error, data);
    check("read of 0x09 error bit", error, 1'b1);
    expect_flag("after a read of 0x09", 1'b1);

    command(OP_WRITE, ADDR_STATUS, 48'h00007f, error, data);
    check("write of STATUS error bit", error, 1'b0);
    expect_flag("after a write of STATUS with bit 7 clear", 1'b1);

    command(OP_WRITE, ADDR_STATUS, 48'h000080, error, data);
    expect_flag("after a write of STATUS with bit 7 set", 1'b0);

    command(OP_NOP, 8'h00, 48'd0, error, data);
    check("NOP error bit", error, 1'b0);
    expect_flag("after a NOP", 1'b0);

    command(OP_WRITE, ADDR_SAMPLE_SEQ, 48'h000001, error, data);
    check("write of SAMPLE_SEQ error bit", error, 1'b1);
    expect_flag("after a write of SAMPLE_SEQ", 1'b1);
    expect_flag("after a second read", 1'b1);

    command(OP_WRITE, ADDR_STATUS, 48'h000080, error, data);
    expect_flag("after a second clear", 1'b0);

    command(3'd6, 8'h00, 48'd0, error, data);
    check("opcode 6 error bit", error, 1'b1);
    expect_flag("after opcode 6", 1'b1);

    command(OP_WRITE, ADDR_STATUS, 48'hffff80, error, data);
    expect_flag("after a clear with every bit set", 1'b0);

    if (failures == 0)
      $display("command-error: pass, %0d checks", checks);
    else
      $display("command-error: FAIL, %0d of %0d checks failed", failures, checks);
    $finish;
  end

  initial begin
    #200us;
    $display("command-error: FAIL, timed out");
    $finish;
  end

endmodule
