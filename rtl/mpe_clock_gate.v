module mpe_clock_gate (
    input  wire clk,
    input  wire en,
    input  wire rst,
    input  wire scan_en,
    output wire gclk
);

    // open during reset so gated registers see the reset edge
    wire enable = en | rst;

    ICGx1_ASAP7_75t_L u_icg (
        .CLK(clk),
        .ENA(enable),
        .SE(scan_en),
        .GCLK(gclk)
    );

endmodule
