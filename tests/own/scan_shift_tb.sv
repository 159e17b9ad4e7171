`timescale 1ns/1ps

module scan_shift_tb;
    `include "scan_flops.svh"

    localparam int CHAINS = 16;
    // Every flop is read after each of eight loads, so two swapped flops escape with odds of 1 in 256.
    localparam int LOADS = 8;

    logic core_clk = 0;
    logic fab_clk = 0;
    logic [15:0] scan_in = 0;
    wire  [15:0] scan_out;
    wire  [264:0] trace_out;
    wire  [63:0] res_data;
    wire  ifm_ready, cmd_ready, res_valid;

    always #5 core_clk = ~core_clk;
    always #5 fab_clk = ~fab_clk;

    fluorite_mpe dut (
        .core_clk(core_clk), .core_rst_n(1'b1), .fab_clk(fab_clk), .fab_rst_n(1'b1),
        .adc_valid(1'b0), .adc_data(12'd0),
        .ifm_valid(1'b0), .ifm_position(48'd0), .ifm_increment(24'd0), .ifm_ready(ifm_ready),
        .trace_in(265'd0), .trace_out(trace_out),
        .cmd_valid(1'b0), .cmd_data(32'd0), .cmd_ready(cmd_ready),
        .res_valid(res_valid), .res_data(res_data), .res_ready(1'b0),
        .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out)
    );

    // chain lengths and the place of every scan flop, from the chain list
    logic [31:0] length [CHAINS];
    logic [31:0] place [FLOPS];
    int longest = 0;

    function automatic bit pattern(int chain, int cycle);
        logic [31:0] mix = cycle * 32'h9e3779b1 ^ chain * 32'h85ebca77;
        mix = (mix ^ (mix >> 15)) * 32'h2c1b3c6d;
        return mix[13];
    endfunction

    int errors [CHAINS];
    int failed = 0;
    int flop_errors = 0;
    int entered;
    int result;

    // flop k of a chain has seen k + 1 inversions since scan_in
    task automatic check_flops(int last);
        logic [FLOPS-1:0] values;
        read_flops(values);
        for (int flop = 0; flop < FLOPS; flop++) begin
            int chain = place[flop][31:16];
            int position = place[flop][15:0];
            logic expected = pattern(chain, last - position) ^ !position[0];
            if (values[flop] !== expected) begin
                if (flop_errors < 10)
                    $fdisplay(result, "flop %0d holds %b expected %b", flop, values[flop], expected);
                flop_errors++;
            end
        end
    endtask

    initial begin
        string work;
        if (!$value$plusargs("work=%s", work)) $fatal(1, "no +work");
        $readmemh({work, "/lengths.mem"}, length);
        $readmemh({work, "/places.mem"}, place);
        foreach (length[chain]) begin
            if ($isunknown(length[chain]) || length[chain] == 0) $fatal(1, "no length for chain %0d", chain);
            longest = length[chain] > longest ? length[chain] : longest;
        end
        if ($isunknown(place[FLOPS-1])) $fatal(1, "places end short of %0d flops", FLOPS);
        result = $fopen({work, "/result.txt"}, "w");
        if (result == 0) $fatal(1, "cannot write the result in %s", work);

        for (int cycle = 0; cycle <= LOADS * longest; cycle++) begin
            @(negedge core_clk);
            if (cycle > 0 && cycle % longest == 0)
                check_flops(cycle - 1);
            for (int chain = 0; chain < CHAINS; chain++) begin
                entered = cycle - int'(length[chain]);
                if (entered >= 0 && scan_out[chain] !== (pattern(chain, entered) ^ length[chain][0]))
                    errors[chain]++;
                scan_in[chain] = pattern(chain, cycle);
            end
        end

        for (int chain = 0; chain < CHAINS; chain++) begin
            if (errors[chain] != 0) begin
                $fdisplay(result, "chain %0d wrong %0d", chain, errors[chain]);
                failed++;
            end
        end
        $fdisplay(result, "done %0d %0d %0d", failed, flop_errors, FLOPS);
        $fclose(result);
        $finish;
    end
endmodule
