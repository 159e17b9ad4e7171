module mpe_trace (
    input  wire         clk,
    input  wire [264:0] trace_in,
    output wire [264:0] trace_out
);

    reg [264:0] stage_one;
    reg [264:0] stage_two;

    always @(posedge clk) begin
        stage_one <= trace_in;
        stage_two <= stage_one;
    end

    assign trace_out = stage_two;

endmodule
