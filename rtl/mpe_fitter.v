module mpe_fitter (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,

    input  wire        fit_start,
    input  wire        scan_valid,
    input  wire [15:0] scan_p,
    input  wire [14:0] line_hi,
    input  wire [14:0] line_lo,
    input  wire [31:0] hit_total,
    input  wire        scale_sat,

    input  wire        corr_valid,
    input  wire [47:0] corr_value,

    output reg         fit_res_valid,
    output reg  [63:0] fit_res_data,
    output reg         fit_res_last,
    input  wire        fit_res_ready,
    output wire        result_done
);

    wire line_clock;

    reg          scan_valid0;
    reg [15:0]   scan_p0;
    reg [9:0]    scan_bin;
    reg          valid1;
    reg          above_high1;
    reg          below_low1;
    reg [14:0]   value1;
    reg [9:0]    bin1;
    reg [17:0]   partial0;
    reg [17:0]   partial1;
    reg [17:0]   partial2;
    reg [14:0]   partial3;
    reg          valid2;
    reg          above_high2;
    reg          below_low2;
    reg [14:0]   value2;
    reg [9:0]    bin2;
    reg [24:0]   term2;

    reg          in_line;
    reg [9:0]    line_first;
    reg [24:0]   line_sum;
    reg [34:0]   line_moment;
    reg          emit;
    reg [9:0]    emit_last;
    reg [4:0]    line_count;
    reg          overflow;
    reg [1:0]    scan_done;
    reg [1279:0] lines;

    reg          centroid_run;
    reg          dividing;
    reg [4:0]    turn;
    reg [42:0]   div_remainder;
    reg [25:0]   div_quotient;
    reg [42:0]   div_divisor;
    reg [4:0]    div_steps;

    reg          corr_valid0;
    reg [47:0]   corr_value0;
    reg [5:0]    lag_count;
    reg          stream_over;
    reg          stream_end;
    reg          right_pending;
    reg [41:0]   previous;
    reg [47:0]   peak_value;
    reg [5:0]    peak_index;
    reg [41:0]   left_gap;
    reg [41:0]   right_gap;
    reg          offset_pending;

    reg [4:0]    word_index;
    reg [7:0]    fit_number;

    // profile input
    always @(posedge clk) begin
        if (rst)
            scan_valid0 <= 1'b0;
        else
            scan_valid0 <= scan_valid;
    end

    always @(posedge clk) begin
        scan_p0 <= scan_p;
    end

    always @(posedge clk) begin
        if (rst || fit_start)
            scan_bin <= 10'd0;
        else if (scan_valid0)
            scan_bin <= scan_bin + 10'd1;
    end

    // thresholds and bin times p
    always @(posedge clk) begin
        if (rst) begin
            valid1 <= 1'b0;
            valid2 <= 1'b0;
        end else begin
            valid1 <= scan_valid0;
            valid2 <= valid1;
        end
    end

    always @(posedge clk) begin
        above_high1 <= !scan_p0[15] && scan_p0[14:0] >= line_hi;
        below_low1 <= scan_p0[15] || scan_p0[14:0] < line_lo;
        value1 <= scan_p0[14:0];
        bin1 <= scan_bin;
        partial0 <= scan_bin[2:0] * scan_p0[14:0];
        partial1 <= scan_bin[5:3] * scan_p0[14:0];
        partial2 <= scan_bin[8:6] * scan_p0[14:0];
        partial3 <= scan_bin[9] ? scan_p0[14:0] : 15'd0;
        above_high2 <= above_high1;
        below_low2 <= below_low1;
        value2 <= value1;
        bin2 <= bin1;
        term2 <= {1'b0, partial3, 9'd0}
               + {1'b0, partial2, 6'd0}
               + {4'd0, partial1, 3'd0}
               + {7'd0, partial0};
    end

    // line detection
    wire line_starts = !in_line && above_high2;
    wire line_ends = in_line && below_low2;
    wire line_continues = in_line && !below_low2;
    wire last_bin = bin2 == 10'd1023;

    always @(posedge clk) begin
        if (rst || fit_start)
            in_line <= 1'b0;
        else if (valid2 && line_starts)
            in_line <= !last_bin;
        else if (valid2 && (line_ends || last_bin))
            in_line <= 1'b0;
    end

    always @(posedge clk) begin
        if (valid2 && line_starts) begin
            line_first <= bin2;
            line_sum <= {10'd0, value2};
            line_moment <= {10'd0, term2};
        end else if (valid2 && line_continues) begin
            line_sum <= line_sum + {10'd0, value2};
            line_moment <= line_moment + {10'd0, term2};
        end
    end

    // the line leaves for the file in the next cycle
    always @(posedge clk) begin
        if (rst)
            emit <= 1'b0;
        else
            emit <= valid2 && (line_ends || (last_bin && (line_starts || line_continues)));
    end

    always @(posedge clk) begin
        emit_last <= line_ends ? bin2 - 10'd1 : 10'd1023;
    end

    always @(posedge clk) begin
        if (rst || fit_start) begin
            line_count <= 5'd0;
            overflow <= 1'b0;
        end else if (emit) begin
            if (line_count == 5'd16)
                overflow <= 1'b1;
            else
                line_count <= line_count + 5'd1;
        end
    end

    always @(posedge clk) begin
        if (rst)
            scan_done <= 2'd0;
        else
            scan_done <= {scan_done[0], valid2 && last_bin};
    end

    // line file, a ring of 16 slots read at slot 0
    wire [79:0] slot0 = lines[79:0];
    wire [24:0] slot_sum = slot0[59:35];
    wire [34:0] slot_moment = slot0[34:0];

    // centroids, one turn of the ring per slot and a second partial turn so
    // that line 0 ends in slot 0
    wire slot_is_line = !turn[4] && {1'b0, turn[3:0]} >= 5'd16 - line_count;
    wire last_turn = turn == 5'd31 - line_count;
    wire needs_divide = slot_is_line && slot_sum != 25'd0;
    wire divide_start = centroid_run && !dividing && needs_divide;
    wire skip_turn = centroid_run && !dividing && !needs_divide;
    wire centroid_done = dividing && div_steps == 5'd0;
    wire centroid_turn = skip_turn || centroid_done;

    always @(posedge clk) begin
        if (rst || fit_start) begin
            centroid_run <= 1'b0;
            dividing <= 1'b0;
            turn <= 5'd0;
        end else begin
            if (scan_done[1])
                centroid_run <= 1'b1;
            else if (centroid_turn && last_turn)
                centroid_run <= 1'b0;
            if (centroid_turn)
                turn <= turn + 5'd1;
            if (divide_start)
                dividing <= 1'b1;
            else if (centroid_done)
                dividing <= 1'b0;
        end
    end

    // correlation stream, lags -32 to 31
    wire lag_take = corr_valid0 && !stream_over;
    wire [48:0] peak_excess = {peak_value[47], peak_value} - {corr_value0[47], corr_value0};
    wire [41:0] rise = corr_value0[41:0] - previous;
    wire new_peak = lag_count == 6'd0 || peak_excess[48];

    always @(posedge clk) begin
        if (rst)
            corr_valid0 <= 1'b0;
        else
            corr_valid0 <= corr_valid;
    end

    always @(posedge clk) begin
        corr_value0 <= corr_value;
    end

    always @(posedge clk) begin
        if (rst || fit_start) begin
            lag_count <= 6'd0;
            stream_over <= 1'b0;
            right_pending <= 1'b0;
        end else if (lag_take) begin
            lag_count <= lag_count + 6'd1;
            if (lag_count == 6'd63)
                stream_over <= 1'b1;
            right_pending <= new_peak;
        end
    end

    always @(posedge clk) begin
        if (rst)
            stream_end <= 1'b0;
        else
            stream_end <= lag_take && lag_count == 6'd63;
    end

    // C is at most 2 ** 40 in magnitude (1,024 products of at most 2 ** 30),
    // so both gaps to the peak fit in 42 bits and the denominator in 43
    always @(posedge clk) begin
        if (lag_take) begin
            previous <= corr_value0[41:0];
            if (new_peak) begin
                peak_value <= corr_value0;
                peak_index <= lag_count;
                left_gap <= rise;
            end else if (right_pending) begin
                right_gap <= peak_excess[41:0];
            end
        end
    end

    // The offset (e1 - e2) * 2 ** 15 / (e1 + e2), with e1 = b - a and e2 = b - c,
    // equals q - 2 ** 15 rounded toward zero for q = e1 * 2 ** 16 / (e1 + e2).
    // Dividing e1, which is never negative, needs no absolute value.
    wire peak_at_edge = peak_index == 6'd0 || peak_index == 6'd63;
    wire offset_start = stream_end && !peak_at_edge;
    wire [42:0] denominator = {1'b0, left_gap} + {1'b0, right_gap};

    always @(posedge clk) begin
        if (rst || fit_start)
            offset_pending <= 1'b0;
        else if (offset_start)
            offset_pending <= 1'b1;
        else if (div_steps == 5'd1)
            offset_pending <= 1'b0;
    end

    // shared divider, one quotient bit per cycle
    wire [43:0] trial = {div_remainder, div_quotient[25]} - {1'b0, div_divisor};
    wire trial_fits = !trial[43];

    always @(posedge clk) begin
        if (rst)
            div_steps <= 5'd0;
        else if (divide_start)
            div_steps <= 5'd26;
        else if (offset_start)
            div_steps <= 5'd17;
        else if (div_steps != 5'd0)
            div_steps <= div_steps - 5'd1;
    end

    always @(posedge clk) begin
        if (divide_start) begin
            div_remainder <= {18'd0, slot_moment[34:10]};
            div_quotient <= {slot_moment[9:0], 16'd0};
            div_divisor <= {18'd0, slot_sum};
        end else if (offset_start) begin
            div_remainder <= {2'd0, left_gap[41:1]};
            div_quotient <= {left_gap[0], 25'd0};
            div_divisor <= denominator;
        end else if (div_steps != 5'd0) begin
            div_remainder <= trial_fits ? trial[42:0] : {div_remainder[41:0], div_quotient[25]};
            div_quotient <= {div_quotient[24:0], trial_fits};
        end
    end

    // result words
    wire take = fit_res_valid && fit_res_ready;
    wire send = (stream_end && peak_at_edge) || (offset_pending && div_steps == 5'd1);
    wire line_store = emit && line_count != 5'd16;
    wire packet_turn = take && !fit_res_last && word_index >= 5'd2;

    wire [6:0] peak_lag = {1'b0, peak_index} - 7'd32;
    wire round_up = div_quotient[16:15] == 2'd0 && div_remainder != 43'd0;
    wire [17:0] offset_raw = {1'b0, div_quotient[16:0]} - 18'd32768 + {17'd0, round_up};
    wire [17:0] offset = peak_at_edge ? 18'd0 : offset_raw;

    // a is below b by the tie rule, so the denominator is never zero
    wire zero_den = 1'b0;

    wire [63:0] word_head = {1'b1, 3'd2, fit_number, 4'd0, line_count, 7'd0,
                             peak_at_edge, zero_den, overflow, scale_sat, hit_total};
    wire [63:0] word_peak = {9'd0, peak_lag, peak_value};
    wire [63:0] word_offset = {46'd0, offset};
    wire [63:0] word_line = {1'b0, slot_sum == 25'd0, slot0[79:70], slot0[69:60], 16'd0, slot0[25:0]};

    always @(posedge clk) begin
        if (rst) begin
            fit_res_valid <= 1'b0;
            fit_res_last <= 1'b0;
            word_index <= 5'd0;
            fit_number <= 8'd0;
        end else if (send) begin
            fit_res_valid <= 1'b1;
            fit_res_last <= 1'b0;
            word_index <= 5'd0;
        end else if (take) begin
            if (fit_res_last) begin
                fit_res_valid <= 1'b0;
                fit_number <= fit_number + 8'd1;
            end else begin
                word_index <= word_index + 5'd1;
                fit_res_last <= word_index == line_count + 5'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (send)
            fit_res_data <= word_head;
        else if (take && word_index == 5'd0)
            fit_res_data <= word_peak;
        else if (take && word_index == 5'd1)
            fit_res_data <= word_offset;
        else if (take)
            fit_res_data <= word_line;
    end

    assign result_done = take && fit_res_last;

    // line file shifts toward slot 0, new entries at slot 15
    wire file_shift = line_store || centroid_turn || packet_turn;
    wire [79:0] slot_in = line_store ? {line_first, emit_last, line_sum, line_moment}
                        : centroid_done ? {slot0[79:35], 9'd0, div_quotient}
                        : slot0;

    mpe_clock_gate u_line_gate (
        .clk(clk),
        .en(file_shift),
        .rst(rst),
        .scan_en(scan_en),
        .gclk(line_clock)
    );

    always @(posedge line_clock) begin
        lines <= {slot_in, lines[1279:80]};
    end

endmodule
