module mpe_lane #(
    parameter LANES = 12,
    parameter INDEX = 0
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire        run,

    input  wire [15:0] p_in,
    input  wire        parity_in,
    input  wire        first_in,
    input  wire        last_in,
    input  wire        last_pass_in,

    input  wire [15:0] tap_in,
    input  wire        tag_in,
    output wire [15:0] tap_out,
    output wire        tag_out,

    input  wire [47:0] result_in,
    input  wire        result_valid_in,
    output reg  [47:0] result_out,
    output reg         result_valid_out
);

    // lags beyond 31 in the last pass
    localparam PASSES = (64 + LANES - 1) / LANES;
    localparam MASKED = INDEX > 63 - (PASSES - 1) * LANES;

    wire gclk;

    reg [15:0] p;
    reg        match;
    reg [15:0] tap;
    reg        tag;
    reg [19:0] partial0;
    reg [19:0] partial1;
    reg [19:0] partial2;
    reg [19:0] partial3;
    reg [31:0] product;
    reg [47:0] accumulator;
    reg [2:0]  first_stage;
    reg [3:0]  last_stage;

    mpe_clock_gate u_gate (
        .clk(clk),
        .en(run),
        .rst(rst),
        .scan_en(scan_en),
        .gclk(gclk)
    );

    assign tap_out = tap;
    assign tag_out = tag;

    // operands and tap chain, a tap of another pass counts as zero
    always @(posedge gclk) begin
        p <= p_in;
        match <= tag_in == parity_in && !(MASKED && last_pass_in);
        tap <= tap_in;
        tag <= tag_in;
    end

    wire [15:0] factor = match ? tap : 16'd0;

    // multiply by tap nibbles
    always @(posedge gclk) begin
        partial0 <= $signed(p) * $signed({1'b0, factor[3:0]});
        partial1 <= $signed(p) * $signed({1'b0, factor[7:4]});
        partial2 <= $signed(p) * $signed({1'b0, factor[11:8]});
        partial3 <= $signed(p) * $signed(factor[15:12]);
    end

    // sum of partial products
    always @(posedge gclk) begin
        product <= {partial3, 12'd0}
                 + {{4{partial2[19]}}, partial2, 8'd0}
                 + {{8{partial1[19]}}, partial1, 4'd0}
                 + {{12{partial0[19]}}, partial0};
    end

    // accumulate, restarting on the first bin of a pass
    always @(posedge gclk) begin
        accumulator <= (first_stage[2] ? 48'd0 : accumulator) + {{16{product[31]}}, product};
    end

    always @(posedge gclk) begin
        if (rst) begin
            first_stage <= 3'd0;
            last_stage <= 4'd0;
        end else begin
            first_stage <= {first_stage[1:0], first_in};
            last_stage <= {last_stage[2:0], last_in};
        end
    end

    // capture at the end of a pass, then shift toward lane 0
    always @(posedge gclk) begin
        if (last_stage[3])
            result_out <= accumulator;
        else
            result_out <= result_in;
    end

    always @(posedge gclk) begin
        if (rst)
            result_valid_out <= 1'b0;
        else if (last_stage[3])
            result_valid_out <= 1'b1;
        else
            result_valid_out <= result_valid_in;
    end

endmodule
