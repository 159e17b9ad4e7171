module mpe_binmap (
    input  wire        clk,
    input  wire        rst,
    input  wire        pair_valid,
    input  wire [47:0] pair_position,
    input  wire [47:0] pair_origin,
    input  wire [4:0]  pair_bin_shift,
    output reg  [9:0]  bin,
    output reg         bin_in_range,
    output reg         st_out_of_range
);

    reg        offset_valid;
    reg [48:0] offset;
    reg [4:0]  shift;

    // subtract origin
    always @(posedge clk) begin
        if (rst) begin
            offset_valid <= 1'b0;
        end else begin
            offset_valid <= pair_valid;
        end
        offset <= {pair_position[47], pair_position} - {pair_origin[47], pair_origin};
        shift <= pair_bin_shift;
    end

    // shift and range check
    wire [48:0] index = $signed(offset) >>> shift;
    wire        in_range = ~|index[48:10];

    always @(posedge clk) begin
        if (rst) begin
            bin_in_range <= 1'b0;
            st_out_of_range <= 1'b0;
        end else begin
            bin_in_range <= in_range;
            st_out_of_range <= offset_valid & ~in_range;
        end
        bin <= index[9:0];
    end

endmodule
