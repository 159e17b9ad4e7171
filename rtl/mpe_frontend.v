module mpe_frontend (
    input  wire        clk,
    input  wire        rst,
    input  wire        adc_valid,
    input  wire [11:0] adc_data,
    input  wire [47:0] position,
    input  wire        position_reload,
    input  wire        cfg_acc_en,
    input  wire        cfg_event_en,
    input  wire        cfg_spike_reject,
    input  wire [11:0] cfg_baseline,
    input  wire [12:0] cfg_pulse_hi,
    input  wire [12:0] cfg_pulse_lo,
    input  wire [47:0] cfg_origin,
    input  wire [4:0]  cfg_bin_shift,
    input  wire        cfg_bank,
    input  wire        cfg_bin_write,
    output reg  [31:0] sample_seq,
    output reg         pair_valid,
    output reg  [47:0] pair_position,
    output reg  [47:0] pair_origin,
    output reg  [4:0]  pair_bin_shift,
    output reg         sample_valid,
    output reg  [12:0] sample_value,
    output reg         sample_acc_en,
    output reg         sample_bank,
    output reg         sample_excuse,
    output wire [1:0]  sample_pending,
    output reg         event_valid,
    output reg  [47:0] event_start,
    output reg  [47:0] event_end,
    output reg  [12:0] event_peak
);

    reg        port_valid;
    reg [11:0] port_data;

    reg        pair_acc_en;
    reg        pair_event_en;
    reg        pair_spike_reject;
    reg        pair_bank;
    reg        pair_excuse;
    reg [11:0] pair_data;
    reg [11:0] pair_baseline;
    reg [12:0] pair_pulse_hi;
    reg [12:0] pair_pulse_lo;

    reg        base_valid;
    reg        base_acc_en;
    reg        base_event_en;
    reg        base_spike_reject;
    reg        base_bank;
    reg        base_excuse;
    reg [12:0] base_value;
    reg [47:0] base_position;
    reg [12:0] base_pulse_hi;
    reg [12:0] base_pulse_lo;

    reg        sample_event_en;
    reg        sample_spike_reject;
    reg [47:0] sample_position;
    reg        sample_above_hi;
    reg        sample_below_lo;

    reg        in_pulse;
    reg        pulse_held;

    // adc port register
    always @(posedge clk) begin
        if (rst) begin
            port_valid <= 1'b0;
        end else begin
            port_valid <= adc_valid;
        end
        port_data <= adc_data;
    end

    // pairing
    always @(posedge clk) begin
        if (rst) begin
            pair_valid <= 1'b0;
            pair_acc_en <= 1'b0;
            pair_bank <= 1'b0;
            pair_excuse <= 1'b0;
            sample_seq <= 32'd0;
        end else begin
            pair_valid <= port_valid;
            pair_acc_en <= cfg_acc_en;
            pair_bank <= cfg_bank;
            pair_excuse <= position_reload | cfg_bin_write;
            sample_seq <= sample_seq + {31'd0, port_valid};
        end
    end

    always @(posedge clk) begin
        pair_data <= port_data;
        pair_position <= position;
        pair_event_en <= cfg_event_en;
        pair_spike_reject <= cfg_spike_reject;
        pair_baseline <= cfg_baseline;
        pair_pulse_hi <= cfg_pulse_hi;
        pair_pulse_lo <= cfg_pulse_lo;
        pair_origin <= cfg_origin;
        pair_bin_shift <= cfg_bin_shift;
    end

    // baseline
    always @(posedge clk) begin
        if (rst) begin
            base_valid <= 1'b0;
            base_acc_en <= 1'b0;
            base_bank <= 1'b0;
            base_excuse <= 1'b0;
        end else begin
            base_valid <= pair_valid;
            base_acc_en <= pair_acc_en;
            base_bank <= pair_bank;
            base_excuse <= pair_excuse;
        end
    end

    always @(posedge clk) begin
        base_value <= {1'b0, pair_data} - {1'b0, pair_baseline};
        base_position <= pair_position;
        base_event_en <= pair_event_en;
        base_spike_reject <= pair_spike_reject;
        base_pulse_hi <= pair_pulse_hi;
        base_pulse_lo <= pair_pulse_lo;
    end

    // threshold
    always @(posedge clk) begin
        if (rst) begin
            sample_valid <= 1'b0;
            sample_acc_en <= 1'b0;
            sample_bank <= 1'b0;
            sample_excuse <= 1'b0;
        end else begin
            sample_valid <= base_valid;
            sample_acc_en <= base_acc_en;
            sample_bank <= base_bank;
            sample_excuse <= base_excuse;
        end
    end

    always @(posedge clk) begin
        sample_value <= base_value;
        sample_position <= base_position;
        sample_event_en <= base_event_en;
        sample_spike_reject <= base_spike_reject;
        sample_above_hi <= $signed(base_value) >= $signed(base_pulse_hi);
        sample_below_lo <= $signed(base_value) < $signed(base_pulse_lo);
    end

    // pulse detector
    wire pulse_start = sample_valid & ~in_pulse & sample_above_hi;
    wire pulse_stop = sample_valid & in_pulse & sample_below_lo;
    wire pulse_hold = sample_valid & in_pulse & ~sample_below_lo;

    // A pulse that held only its starting sample is a spike, and is not reported
    // while spike rejection is on.
    wire pulse_spike = sample_spike_reject & ~pulse_held;

    always @(posedge clk) begin
        if (rst) begin
            in_pulse <= 1'b0;
            event_valid <= 1'b0;
        end else begin
            in_pulse <= (in_pulse & ~pulse_stop) | pulse_start;
            event_valid <= pulse_stop & sample_event_en & ~pulse_spike;
        end
    end

    always @(posedge clk) begin
        if (pulse_start)
            pulse_held <= 1'b0;
        else if (pulse_hold)
            pulse_held <= 1'b1;
    end

    // The fields hold through the cycle of event_valid, because the sample
    // that ends a pulse cannot start the next one.
    always @(posedge clk) begin
        if (pulse_start) begin
            event_start <= sample_position;
        end
        if (pulse_start | pulse_hold) begin
            event_end <= sample_position;
        end
        if (pulse_start | (pulse_hold & ($signed(sample_value) > $signed(event_peak)))) begin
            event_peak <= sample_value;
        end
    end

    // accumulating samples ahead of the accumulator
    assign sample_pending[0] = (pair_valid & pair_acc_en & ~pair_bank) | (base_valid & base_acc_en & ~base_bank);
    assign sample_pending[1] = (pair_valid & pair_acc_en & pair_bank) | (base_valid & base_acc_en & base_bank);

endmodule
