module mpe_fitseq #(
    parameter LANES = 12
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    input  wire         swap_start,
    input  wire         swap_bank,
    input  wire [4:0]   cfg_scale_shift,
    input  wire [14:0]  cfg_line_hi,
    input  wire [14:0]  cfg_line_lo,
    input  wire [1:0]   acc_pending,
    input  wire         result_done,
    output reg          fit_busy,

    output wire [7:0]   fit_mem_ce,
    output wire [7:0]   fit_mem_we,
    output wire [63:0]  fit_mem_addr,
    output wire [511:0] fit_mem_wdata,
    input  wire [511:0] mem_rdata,
    output wire         tmpl_rd_ce,
    output wire [7:0]   tmpl_rd_addr,
    input  wire [63:0]  tmpl_rdata,

    output reg          lane_run,
    output reg  [15:0]  lane_p,
    output reg          lane_parity,
    output reg          lane_first,
    output reg          lane_last,
    output reg          lane_last_pass,
    output reg  [15:0]  lane_tap,
    output reg          lane_tag,

    output reg          fit_start,
    output reg          scan_valid,
    output reg  [14:0]  line_hi,
    output reg  [14:0]  line_lo,
    output wire [31:0]  hit_total,
    output reg          scale_sat
);

    localparam PASS_COUNT = (64 + LANES - 1) / LANES;
    localparam [3:0] PASSES = PASS_COUNT[3:0];
    localparam BORDER = 1025 - LANES;
    localparam [9:0] BORDER_BIN = BORDER[9:0];
    localparam [6:0] STEP = LANES;
    localparam [4:0] DRAIN = LANES + 8;

    // The lanes wake one cycle before pass 0 reads bin 1025 - LANES, whose slot
    // carries the first tap of pass 1 and reaches lane 0 four cycles later.
    localparam WAKE = 1024 - LANES;
    localparam [9:0] WAKE_BIN = WAKE[9:0];

    wire gclk;

    reg        waiting;
    reg        bank;
    reg        reading;
    reg [3:0]  pass;
    reg [9:0]  bin;
    reg [4:0]  shift;
    reg [30:0] round_bit;
    reg [4:0]  drain;
    reg signed [6:0] current_base;
    reg signed [6:0] next_base;

    reg [3:1]  valid;
    reg [3:1]  pass_zero;
    reg [3:1]  last_pass;
    reg [3:1]  parity;
    reg [3:1]  first;
    reg [3:1]  last;
    reg        has_next1;

    reg [9:0]  bin1;
    reg [9:0]  bin2;
    reg [63:0] word2;
    reg signed [44:0] rounded3;
    reg [7:0]  tap_word2;
    reg [1:0]  tap_select2;
    reg [1:0]  tap_select3;
    reg        tap_valid2;
    reg        tap_valid3;
    reg        tag2;
    reg        tag3;
    reg [29:0] total;

    mpe_clock_gate u_gate (
        .clk(clk),
        .en(reading | valid[1] | valid[2] | valid[3]),
        .rst(rst),
        .scan_en(scan_en),
        .gclk(gclk)
    );

    wire start = waiting && !acc_pending[bank];
    wire final_read = reading && pass == PASSES && bin == 10'd1023;

    // fit control
    always @(posedge clk) begin
        if (rst) begin
            fit_busy <= 1'b0;
            waiting <= 1'b0;
            bank <= 1'b0;
        end else begin
            if (swap_start && !fit_busy) begin
                fit_busy <= 1'b1;
                waiting <= 1'b1;
                bank <= swap_bank;
            end else begin
                if (result_done)
                    fit_busy <= 1'b0;
                if (start)
                    waiting <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            shift <= 5'd0;
            round_bit <= 31'd0;
            line_hi <= 15'd0;
            line_lo <= 15'd0;
        end else if (start) begin
            shift <= cfg_scale_shift;
            round_bit <= {30'd0, cfg_scale_shift != 5'd0} << (cfg_scale_shift - 5'd1);
            line_hi <= cfg_line_hi;
            line_lo <= cfg_line_lo;
        end
    end

    // pass and bin of the read in this cycle
    always @(posedge clk) begin
        if (rst) begin
            reading <= 1'b0;
            pass <= 4'd0;
            bin <= 10'd0;
            fit_start <= 1'b0;
        end else begin
            fit_start <= start;
            if (start) begin
                reading <= 1'b1;
                pass <= 4'd0;
                bin <= 10'd0;
            end else if (reading) begin
                bin <= bin + 10'd1;
                if (bin == 10'd1023) begin
                    if (pass == PASSES)
                        reading <= 1'b0;
                    else
                        pass <= pass + 4'd1;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            lane_run <= 1'b0;
            drain <= 5'd0;
        end else begin
            if (final_read)
                drain <= DRAIN;
            else if (drain != 5'd0)
                drain <= drain - 5'd1;
            if (reading && pass == 4'd0 && bin == WAKE_BIN)
                lane_run <= 1'b1;
            else if (drain == 5'd1)
                lane_run <= 1'b0;
        end
    end

    // lag bases of the passes seen in stage 1
    always @(posedge clk) begin
        if (rst) begin
            current_base <= 7'sd0;
            next_base <= 7'sd0;
        end else if (reading && bin == 10'd0) begin
            if (pass == 4'd0) begin
                next_base <= 7'sd32;
            end else begin
                current_base <= next_base;
                next_base <= next_base - STEP;
            end
        end
    end

    // control pipeline
    always @(posedge clk) begin
        if (rst) begin
            valid <= 3'd0;
            pass_zero <= 3'd0;
            last_pass <= 3'd0;
            parity <= 3'd0;
            first <= 3'd0;
            last <= 3'd0;
            has_next1 <= 1'b0;
        end else begin
            valid <= {valid[2:1], reading};
            pass_zero <= {pass_zero[2:1], pass == 4'd0};
            last_pass <= {last_pass[2:1], pass == PASSES};
            parity <= {parity[2:1], pass[0]};
            first <= {first[2:1], bin == 10'd0};
            last <= {last[2:1], bin == 10'd1023};
            has_next1 <= pass != PASSES;
        end
    end

    // stage 1: profile word and tap index
    wire [2:0] read_memory = {bank, bin1[1:0]};
    wire signed [11:0] current_index = $signed({2'b00, bin1}) + {{5{current_base[6]}}, current_base};
    wire signed [11:0] next_sum = $signed({2'b00, bin1}) + {{5{next_base[6]}}, next_base};
    wire current_ok = !pass_zero[1] && current_index[11:10] == 2'b00;
    wire next_ok = has_next1 && bin1 >= BORDER_BIN && next_sum[11:10] == 2'b01;
    wire [9:0] tap_index = next_ok ? next_sum[9:0] : current_index[9:0];

    always @(posedge gclk) begin
        bin1 <= bin;
        bin2 <= bin1;
        word2 <= mem_rdata[64 * read_memory +: 64];
        tap_word2 <= tap_index[9:2];
        tap_select2 <= tap_index[1:0];
        tag2 <= parity[1] ^ next_ok;
    end

    // stage 2: rounding, template read, hit count
    always @(posedge gclk) begin
        rounded3 <= $signed({word2[63], word2[63:20]}) + $signed({14'd0, round_bit});
        tap_select3 <= tap_select2;
        tag3 <= tag2;
    end

    always @(posedge clk) begin
        if (rst) begin
            tap_valid2 <= 1'b0;
            tap_valid3 <= 1'b0;
        end else begin
            tap_valid2 <= valid[1] && (current_ok || next_ok);
            tap_valid3 <= tap_valid2;
        end
    end

    assign tmpl_rd_ce = tap_valid2;
    assign tmpl_rd_addr = tap_word2;

    // 1,024 counts of 20 bits stay below 2 ** 30, so the total never saturates
    always @(posedge clk) begin
        if (rst || start)
            total <= 30'd0;
        else if (valid[2] && pass_zero[2])
            total <= total + {10'd0, word2[19:0]};
    end

    assign hit_total = {2'b00, total};

    // stage 3: shift and saturate, with the range found beside the shifter
    wire [46:0] extended = {{2{rounded3[44]}}, rounded3};
    wire [15:0] scaled = extended[{1'b0, shift} +: 16];
    wire [29:0] high_bits = {30{1'b1}} << shift;
    wire in_range = ((rounded3[44:15] ^ {30{rounded3[44]}}) & high_bits) == 30'd0;
    wire [15:0] p = in_range ? scaled : {rounded3[44], {15{!rounded3[44]}}};
    wire [15:0] tap = tmpl_rdata[16 * tap_select3 +: 16];

    always @(posedge gclk) begin
        lane_p <= p;
        lane_tap <= tap_valid3 ? tap : 16'd0;
        lane_tag <= tag3;
    end

    always @(posedge clk) begin
        if (rst) begin
            lane_parity <= 1'b0;
            lane_first <= 1'b0;
            lane_last <= 1'b0;
            lane_last_pass <= 1'b0;
            scan_valid <= 1'b0;
        end else begin
            lane_parity <= parity[3];
            lane_first <= valid[3] && first[3] && !pass_zero[3];
            lane_last <= valid[3] && last[3] && !pass_zero[3];
            lane_last_pass <= last_pass[3];
            scan_valid <= valid[3] && pass_zero[3];
        end
    end

    always @(posedge clk) begin
        if (rst || start)
            scale_sat <= 1'b0;
        else if (valid[3] && pass_zero[3] && !in_range)
            scale_sat <= 1'b1;
    end

    // profile reads, and zero writes two cycles behind the last pass
    wire clearing = valid[2] && last_pass[2];

    genvar i;
    generate
        for (i = 0; i < 8; i = i + 1) begin : gen_memory
            wire read_here = reading && {bank, bin[1:0]} == i;
            wire write_here = clearing && {bank, bin2[1:0]} == i;
            assign fit_mem_ce[i] = read_here || write_here;
            assign fit_mem_we[i] = write_here;
            assign fit_mem_addr[8 * i +: 8] = write_here ? bin2[9:2] : bin[9:2];
        end
    endgenerate

    assign fit_mem_wdata = 512'd0;

endmodule
