`timescale 1ns/1ps

module quad_scan_shift_tb;
    `include "scan_flops.svh"

    localparam int CHAINS = 64;

    logic core_clk = 0;
    logic fab_clk = 0;
    logic reset_n = 0;
    logic scan_en = 0;
    logic [CHAINS-1:0] scan_in = 0;
    wire  [CHAINS-1:0] scan_out;
    wire  [264:0] trace_out;
    wire  [63:0] res_data [4];
    wire  [3:0] ifm_ready, cmd_ready, res_valid;

    fluorite_mpe_quad dut (
        .core_clk(core_clk), .core_rst_n(reset_n), .fab_clk(fab_clk), .fab_rst_n(reset_n),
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
        .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
    );

    // One program row a 10 ns cycle: levels while both clocks are low, scan_out and the flops
    // sampled just before the rising edges, then the clocks that the row pulses.
    initial begin
        string work;
        int vectors;
        int capture;
        int cycle;
        logic [71:0] row;
        logic [FLOPS-1:0] values;

        if (!$value$plusargs("work=%s", work)) $fatal(1, "no +work");
        vectors = $fopen({work, "/program.mem"}, "r");
        if (vectors == 0) $fatal(1, "no program in %s", work);
        capture = $fopen({work, "/capture.txt"}, "w");
        if (capture == 0) $fatal(1, "cannot write the capture in %s", work);

        cycle = 0;
        while ($fscanf(vectors, "%h\n", row) == 1) begin
            reset_n = row[66];
            scan_en = row[67];
            scan_in = row[63:0];
            #4;
            $fdisplay(capture, "out %0d %b", cycle, scan_out);
            if (row[68]) begin
                read_flops(values);
                $fdisplay(capture, "flops %0d %b", cycle, values);
            end
            #1;
            core_clk = row[64];
            fab_clk = row[65];
            #5;
            core_clk = 0;
            fab_clk = 0;
            cycle++;
        end
        $fdisplay(capture, "done %0d", cycle);
        $fclose(capture);
        $finish;
    end
endmodule
