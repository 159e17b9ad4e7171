module mpe_reset_sync #(
    parameter DELAY = 1
) (
    input  wire clk,
    input  wire rst_n,
    output wire block,
    output wire rst
);

    // stage 0 samples the pin and feeds only stage 1
    reg [DELAY+1:0] stage_n;

    always @(posedge clk) begin
        stage_n <= {stage_n[DELAY:0], rst_n};
    end

    assign block = ~&stage_n[DELAY+1:1];
    assign rst = ~stage_n[DELAY+1];

endmodule
