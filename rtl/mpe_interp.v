module mpe_interp (
    input  wire        clk,
    input  wire        rst,
    input  wire        port_block,
    input  wire        ifm_valid,
    input  wire [47:0] ifm_position,
    input  wire [23:0] ifm_increment,
    output wire        ifm_ready,
    output reg  [47:0] position,
    output reg         position_reload
);

    reg        word_valid;
    reg [47:0] word_position;
    reg [23:0] word_increment;
    reg [47:0] loop_position;
    reg [23:0] increment;

    // The block comes from the reset synchronizer's flops alone, so the port
    // closes and opens with it and still has no path from an input.
    assign ifm_ready = ~port_block;

    // port registers
    // Reset loads a zero word, so the loop is cleared through its reload select
    // and keeps one add and one select.
    always @(posedge clk) begin
        if (rst) begin
            word_valid <= 1'b1;
            word_position <= 48'd0;
            word_increment <= 24'd0;
        end else begin
            word_valid <= ifm_valid & ifm_ready;
            word_position <= ifm_position;
            word_increment <= ifm_increment;
        end
    end

    // position loop
    wire [47:0] advanced = loop_position + {{24{increment[23]}}, increment};
    wire [47:0] next_position = word_valid ? word_position : advanced;

    always @(posedge clk) begin
        if (word_valid) begin
            increment <= word_increment;
        end
    end

    (* keep *)
    always @(posedge clk) begin
        loop_position <= next_position;
    end

    // duplicate for the pairing stage
    // It takes the loop's next value, not the loop register, so a word applies
    // to the sample one edge after it and the loop register keeps one load.
    // The attributes stop synthesis from joining the two equal registers.
    (* keep *)
    always @(posedge clk) begin
        position <= next_position;
        position_reload <= word_valid;
    end

endmodule
