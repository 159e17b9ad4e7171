module mpe_cdc_fifo #(
    parameter WIDTH = 32,
    parameter DEPTH = 16
) (
    input  wire             scan_en,

    input  wire             wr_clk,
    input  wire             wr_rst,
    input  wire             wr_block,
    input  wire             wr_valid,
    input  wire [WIDTH-1:0] wr_data,
    output wire             wr_ready,

    input  wire             rd_clk,
    input  wire             rd_rst,
    input  wire             rd_block,
    output wire             rd_valid,
    output wire [WIDTH-1:0] rd_data,
    input  wire             rd_ready
);

    // DEPTH must be a power of two for the Gray pointers to wrap
    localparam INDEX_WIDTH = $clog2(DEPTH);
    localparam POINTER_WIDTH = INDEX_WIDTH + 1;

    reg  [POINTER_WIDTH-1:0] wr_binary;
    reg  [POINTER_WIDTH-1:0] wr_gray;
    wire [POINTER_WIDTH-1:0] wr_binary_next = wr_binary + 1'b1;
    wire [POINTER_WIDTH-1:0] wr_gray_synced;
    wire [WIDTH-1:0]         storage [0:DEPTH-1];

    reg  [POINTER_WIDTH-1:0] rd_binary;
    reg  [POINTER_WIDTH-1:0] rd_gray;
    wire [POINTER_WIDTH-1:0] rd_binary_next = rd_binary + 1'b1;
    wire [POINTER_WIDTH-1:0] rd_gray_synced;
    reg                      out_valid;
    reg  [WIDTH-1:0]         out_data;

    // write side
    wire full = wr_gray == {~rd_gray_synced[POINTER_WIDTH-1:POINTER_WIDTH-2], rd_gray_synced[POINTER_WIDTH-3:0]};
    assign wr_ready = ~full & ~wr_block;
    wire push = wr_valid & wr_ready;

    always @(posedge wr_clk) begin
        if (wr_rst) begin
            wr_binary <= {POINTER_WIDTH{1'b0}};
            wr_gray <= {POINTER_WIDTH{1'b0}};
        end else if (push) begin
            wr_binary <= wr_binary_next;
            wr_gray <= wr_binary_next ^ (wr_binary_next >> 1);
        end
    end

    // storage, one gated clock per word in place of load enables
    genvar word;
    generate
        for (word = 0; word < DEPTH; word = word + 1) begin : g_word
            wire word_clk;
            reg  [WIDTH-1:0] value;

            mpe_clock_gate u_word_gate (
                .clk(wr_clk),
                .en(push & wr_binary[INDEX_WIDTH-1:0] == word),
                .rst(wr_rst),
                .scan_en(scan_en),
                .gclk(word_clk)
            );

            always @(posedge word_clk) begin
                value <= wr_data;
            end

            assign storage[word] = value;
        end
    endgenerate

    // pointer crossings
    mpe_sync #(
        .WIDTH(POINTER_WIDTH)
    ) u_wr_gray_sync (
        .clk(rd_clk),
        .d(wr_gray),
        .q(wr_gray_synced)
    );

    mpe_sync #(
        .WIDTH(POINTER_WIDTH)
    ) u_rd_gray_sync (
        .clk(wr_clk),
        .d(rd_gray),
        .q(rd_gray_synced)
    );

    // read side
    wire empty = rd_gray == wr_gray_synced;
    wire pop = ~empty & ~rd_block & (~out_valid | rd_ready);

    always @(posedge rd_clk) begin
        if (rd_rst) begin
            rd_binary <= {POINTER_WIDTH{1'b0}};
            rd_gray <= {POINTER_WIDTH{1'b0}};
        end else if (pop) begin
            rd_binary <= rd_binary_next;
            rd_gray <= rd_binary_next ^ (rd_binary_next >> 1);
        end
    end

    // output register
    always @(posedge rd_clk) begin
        if (rd_rst)
            out_valid <= 1'b0;
        else if (pop)
            out_valid <= 1'b1;
        else if (rd_ready & ~rd_block)
            out_valid <= 1'b0;
    end

    always @(posedge rd_clk) begin
        if (pop)
            out_data <= storage[rd_binary[INDEX_WIDTH-1:0]];
    end

    assign rd_valid = out_valid & ~rd_block;
    assign rd_data = out_data;

endmodule
