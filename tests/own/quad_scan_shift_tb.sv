`timescale 1ns/1ps

module quad_scan_shift_tb;
    `include "scan_flops.svh"

    localparam int COPIES = 4;
    localparam int CHAINS = 16 * COPIES;
    // Every flop is read after each of eight loads, so two swapped flops escape with odds of 1 in 256.
    localparam int LOADS = 8;
    // fab_clk skips one pulse in eight, so a chain or flop on the wrong clock falls out of step.
    localparam int FAB_SKIP = 8;

    logic core_clk = 0;
    logic fab_clk = 0;
    logic fab_pulse = 1;
    logic [CHAINS-1:0] scan_in = 0;
    wire  [CHAINS-1:0] scan_out;
    wire  [264:0] trace_out;
    wire  [63:0] res_data [COPIES];
    wire  [COPIES-1:0] ifm_ready, cmd_ready, res_valid;

    always begin
        #5 core_clk = 1;
        fab_clk = fab_pulse;
        #5 core_clk = 0;
        fab_clk = 0;
    end

    fluorite_mpe_quad dut (
        .core_clk(core_clk), .core_rst_n(1'b1), .fab_clk(fab_clk), .fab_rst_n(1'b1),
        .adc0_valid(1'b0), .adc0_data(12'd0),
        .ifm0_valid(1'b0), .ifm0_position(48'd0), .ifm0_increment(24'd0), .ifm0_ready(ifm_ready[0]),
        .cmd0_valid(1'b0), .cmd0_data(32'd0), .cmd0_ready(cmd_ready[0]),
        .res0_valid(res_valid[0]), .res0_data(res_data[0]), .res0_ready(1'b0),
        .adc1_valid(1'b0), .adc1_data(12'd0),
        .ifm1_valid(1'b0), .ifm1_position(48'd0), .ifm1_increment(24'd0), .ifm1_ready(ifm_ready[1]),
        .cmd1_valid(1'b0), .cmd1_data(32'd0), .cmd1_ready(cmd_ready[1]),
        .res1_valid(res_valid[1]), .res1_data(res_data[1]), .res1_ready(1'b0),
        .adc2_valid(1'b0), .adc2_data(12'd0),
        .ifm2_valid(1'b0), .ifm2_position(48'd0), .ifm2_increment(24'd0), .ifm2_ready(ifm_ready[2]),
        .cmd2_valid(1'b0), .cmd2_data(32'd0), .cmd2_ready(cmd_ready[2]),
        .res2_valid(res_valid[2]), .res2_data(res_data[2]), .res2_ready(1'b0),
        .adc3_valid(1'b0), .adc3_data(12'd0),
        .ifm3_valid(1'b0), .ifm3_position(48'd0), .ifm3_increment(24'd0), .ifm3_ready(ifm_ready[3]),
        .cmd3_valid(1'b0), .cmd3_data(32'd0), .cmd3_ready(cmd_ready[3]),
        .res3_valid(res_valid[3]), .res3_data(res_data[3]), .res3_ready(1'b0),
        .trace_in(265'd0), .trace_out(trace_out),
        .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out)
    );

    // length, clock and selection of every chain, and the place of every scan flop read
    logic [31:0] chain_word [CHAINS];
    logic [31:0] place [FLOPS];
    int length [CHAINS];
    bit on_fab [CHAINS];
    bit checked [CHAINS];
    int checked_chains = 0;
    int shifts [CHAINS];
    int longest = 0;

    function automatic bit pattern(int chain, int shift);
        logic [31:0] mix = shift * 32'h9e3779b1 ^ chain * 32'h85ebca77;
        mix = (mix ^ (mix >> 15)) * 32'h2c1b3c6d;
        return mix[13];
    endfunction

    int errors [CHAINS];
    int misplaced [CHAINS];
    int flop_errors = 0;
    int flop_reads = 0;
    int entered;

    // flop k of a chain has seen k + 1 inversions since scan_in, and is read once it is filled
    task automatic check_flops();
        logic values [FLOPS];
        read_flops(values);
        for (int flop = 0; flop < FLOPS; flop++) begin
            int chain = place[flop][31:16];
            int position = place[flop][15:0];
            logic expected;
            if (position >= shifts[chain])
                continue;
            expected = pattern(chain, shifts[chain] - 1 - position) ^ !position[0];
            flop_reads++;
            if (values[flop] !== expected) begin
                if (flop_errors < 10)
                    $display("chain %0d flop %0d (%s) holds %b, expected %b", chain, position, NAMES[flop],
                             values[flop], expected);
                misplaced[chain]++;
                flop_errors++;
            end
        end
    endtask

    initial begin
        string path;
        if (!$value$plusargs("chains=%s", path)) $fatal(1, "no +chains");
        $readmemh(path, chain_word);
        if (!$value$plusargs("places=%s", path)) $fatal(1, "no +places");
        $readmemh(path, place);
        for (int chain = 0; chain < CHAINS; chain++) begin
            length[chain] = chain_word[chain][15:0];
            on_fab[chain] = chain_word[chain][16];
            checked[chain] = chain_word[chain][17];
            checked_chains += checked[chain];
            longest = length[chain] > longest ? length[chain] : longest;
        end

        for (int cycle = 0; cycle <= LOADS * longest; cycle++) begin
            @(negedge core_clk);
            if (cycle > 0 && cycle % longest == 0)
                check_flops();
            fab_pulse = cycle % FAB_SKIP != FAB_SKIP - 1;
            for (int chain = 0; chain < CHAINS; chain++) begin
                entered = shifts[chain] - length[chain];
                if (checked[chain] && entered >= 0 && scan_out[chain] !== (pattern(chain, entered) ^ length[chain][0]))
                    errors[chain]++;
                scan_in[chain] = pattern(chain, shifts[chain]);
            end
            @(posedge core_clk);
            for (int chain = 0; chain < CHAINS; chain++)
                if (!on_fab[chain] || fab_pulse)
                    shifts[chain]++;
        end

        begin
            int failed = 0;
            string wrong = "";
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (errors[chain] != 0 || misplaced[chain] != 0) begin
                    $display("chain %0d: %0d bits wrong at scan_out, %0d flop readings out of place", chain,
                             errors[chain], misplaced[chain]);
                    wrong = {wrong, $sformatf(" %0d", chain)};
                end
                if (errors[chain] != 0)
                    failed++;
            end
            if (checked_chains > 0 && failed == 0 && flop_errors == 0 && flop_reads == LOADS * FLOPS)
                $display("SHIFT PASS %0d chains, %0d flops, %0d cycles, %0d flop readings", checked_chains, FLOPS,
                         LOADS * longest, flop_reads);
            else
                $display("SHIFT FAIL %0d chains wrong at scan_out, %0d of %0d flop readings out of place, chains:%s",
                         failed, flop_errors, flop_reads, wrong);
        end
        $finish;
    end
endmodule
