`timescale 1ps/1ps

module reset_x_tb;
    localparam int CORE_PS = 833;
    localparam int FAB_PS = 2500;
    localparam int RESET_PS = 24 * FAB_PS;
    parameter int SETTLE_CORE = 20;
    localparam int AFTER_RELEASE_CORE = 400;

    logic core_clk = 0;
    logic fab_clk = 0;
    logic core_rst_n = 0;
    logic fab_rst_n = 0;
    wire  ifm_ready, cmd_ready, res_valid;
    wire  [63:0] res_data;
    wire  [15:0] scan_out;
    wire  [264:0] trace_out;

    always begin
        #(CORE_PS / 2 + 1) core_clk = 1;
        #(CORE_PS / 2) core_clk = 0;
    end

    always begin
        #(FAB_PS / 2) fab_clk = 1;
        #(FAB_PS / 2) fab_clk = 0;
    end

    fluorite_mpe dut (
        .core_clk(core_clk), .core_rst_n(core_rst_n), .fab_clk(fab_clk), .fab_rst_n(fab_rst_n),
        .adc_valid(1'b0), .adc_data(12'd0),
        .ifm_valid(1'b0), .ifm_position(48'd0), .ifm_increment(24'd0), .ifm_ready(ifm_ready),
        .trace_in(265'd0), .trace_out(trace_out),
        .cmd_valid(1'b0), .cmd_data(32'd0), .cmd_ready(cmd_ready),
        .res_valid(res_valid), .res_data(res_data), .res_ready(1'b1),
        .scan_en(1'b0), .scan_in(16'd0), .scan_out(scan_out)
    );

    // Checking starts once the slower reset synchronizer (17 core edges) has asserted.
    bit checking = 0;
    int samples = 0;
    int unknown = 0;

    always @(posedge core_clk or negedge core_clk or posedge fab_clk or negedge fab_clk) begin
        if (checking) begin
            #1;
            samples++;
            if ($isunknown({ifm_ready, cmd_ready, res_valid, scan_out})
                || (res_valid === 1'b1 && $isunknown(res_data))) begin
                if (unknown < 10)
                    $display("unknown at %0t ps: ifm_ready %b cmd_ready %b res_valid %b scan_out %h res_data %h",
                             $time, ifm_ready, cmd_ready, res_valid, scan_out, res_data);
                unknown++;
            end
        end
    end

    initial begin
        repeat (SETTLE_CORE) @(posedge core_clk);
        checking = 1;
        #(RESET_PS - SETTLE_CORE * CORE_PS);
        core_rst_n = 1;
        fab_rst_n = 1;
        repeat (AFTER_RELEASE_CORE) @(posedge core_clk);
        if (samples == 0)
            $display("reset-x: FAIL, nothing sampled");
        else if (unknown == 0)
            $display("reset-x: pass, no unknown control output in %0d samples from core edge %0d to %0d cycles after release",
                     samples, SETTLE_CORE, AFTER_RELEASE_CORE);
        else
            $display("reset-x: FAIL, %0d of %0d samples unknown, first at core edge %0d or later", unknown, samples,
                     SETTLE_CORE);
        $finish;
    end
endmodule
