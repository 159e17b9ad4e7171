module ICGx1_ASAP7_75t_L (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);

    // blocking latch and a continuous AND keep GCLK in the same time step and
    // region as CLK, so registers on GCLK and on CLK sample the same values
    reg enable_latch;

    always @(CLK or ENA or SE) begin
        if (!CLK)
            enable_latch = ENA | SE;
    end

    assign GCLK = CLK & enable_latch;

endmodule
