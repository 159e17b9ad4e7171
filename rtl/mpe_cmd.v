module mpe_cmd (
    input  wire        clk,
    input  wire        rst,
    input  wire        pkt_rst,
    input  wire        pkt_block,

    input  wire        queue_valid,
    input  wire [31:0] queue_data,
    output wire        queue_ready,

    input  wire [31:0] sample_seq,
    input  wire        clear_busy,
    input  wire        fit_busy,
    input  wire        st_overspeed,
    input  wire        st_visit_drop,
    input  wire        st_bin_sat,
    input  wire        st_out_of_range,
    input  wire        st_event_drop,

    output reg         cfg_acc_en,
    output reg         cfg_event_en,
    output reg         cfg_spike_reject,
    output reg  [11:0] cfg_baseline,
    output reg  [12:0] cfg_pulse_hi,
    output reg  [12:0] cfg_pulse_lo,
    output reg  [47:0] cfg_origin,
    output reg  [4:0]  cfg_bin_shift,
    output reg         cfg_bank,
    output reg         cfg_bin_write,
    output reg  [4:0]  cfg_scale_shift,
    output reg  [14:0] cfg_line_hi,
    output reg  [14:0] cfg_line_lo,

    output reg         swap_start,
    output wire        swap_bank,

    output reg         tmpl_wr_en,
    output wire [7:0]  tmpl_wr_addr,
    output wire [63:0] tmpl_wr_data,

    output reg         resp_valid,
    output wire [63:0] resp_word0,
    output wire [63:0] resp_word1,
    input  wire        resp_ready
);

    localparam OP_WRITE = 3'd1;
    localparam OP_READ = 3'd2;
    localparam OP_SWAP = 3'd3;
    localparam OP_TEMPLATE = 3'd4;

    localparam ADDR_CTRL = 8'h00;
    localparam ADDR_BASELINE = 8'h01;
    localparam ADDR_PULSE_HI = 8'h02;
    localparam ADDR_PULSE_LO = 8'h03;
    localparam ADDR_ORIGIN = 8'h04;
    localparam ADDR_BIN_SHIFT = 8'h05;
    localparam ADDR_SCALE_SHIFT = 8'h06;
    localparam ADDR_LINE_HI = 8'h07;
    localparam ADDR_LINE_LO = 8'h08;
    localparam ADDR_STATUS = 8'h10;
    localparam ADDR_VISIT_DROPS = 8'h11;
    localparam ADDR_EVENT_DROPS = 8'h12;
    localparam ADDR_OUT_OF_RANGE = 8'h13;
    localparam ADDR_SAMPLE_SEQ = 8'h14;
    localparam ADDR_FRAMING_ERRORS = 8'h15;

    // parser state
    reg        in_packet;
    reg        pending;
    reg [2:0]  opcode;
    reg [7:0]  address;
    reg [7:0]  words_left;
    reg [1:0]  payload_index;
    reg [63:0] payload;
    reg [7:0]  template_word;

    // response
    reg        resp_capture;
    reg [2:0]  resp_opcode;
    reg        resp_error;
    reg [7:0]  resp_address;
    reg [31:0] resp_seq;
    reg [47:0] resp_data;

    // status and counters
    reg [4:0]  status_flags;
    reg [15:0] visit_drops;
    reg [15:0] event_drops;
    reg [31:0] out_of_range;
    reg [15:0] framing_errors;

    // word intake
    wire is_write = opcode == OP_WRITE;
    wire is_read = opcode == OP_READ;
    wire is_swap = opcode == OP_SWAP;
    wire is_template = opcode == OP_TEMPLATE;

    wire template_hold = in_packet & is_template & (fit_busy | clear_busy);
    assign queue_ready = ~pending & ~template_hold;

    wire take = queue_valid & queue_ready;
    wire start = queue_data[31];
    wire header = take & start;
    wire payload_word = take & ~start & in_packet;
    wire framing_error = take & (start ? in_packet : ~in_packet);

    wire [2:0] header_opcode = queue_data[30:28];
    wire header_has_payload = header_opcode == OP_WRITE | header_opcode == OP_TEMPLATE;
    wire write_done = payload_word & is_write & payload_index[0];
    wire template_word_done = payload_word & is_template & (&payload_index);
    wire template_done = template_word_done & words_left == 8'd0;

    // execution
    // A complete command waits while the packet path is closing, because its
    // response could no longer leave before the reset.
    wire execute = pending & ~pkt_block & ~clear_busy & ~resp_capture & ~resp_valid & ~(is_swap & fit_busy);

    wire readable = address <= ADDR_LINE_LO | (address >= ADDR_STATUS & address <= ADDR_FRAMING_ERRORS);
    wire writable = readable & address != ADDR_SAMPLE_SEQ;
    wire error = is_read ? ~readable : is_write ? ~writable : opcode > OP_TEMPLATE;

    wire register_write = execute & is_write & writable;
    wire [47:0] write_value = payload[63:16];

    // parser
    always @(posedge clk) begin
        if (pkt_rst) begin
            in_packet <= 1'b0;
            pending <= 1'b0;
            payload_index <= 2'd0;
        end else begin
            if (execute)
                pending <= 1'b0;
            if (payload_word)
                payload_index <= payload_index + 2'd1;
            if (write_done | template_done) begin
                in_packet <= 1'b0;
                pending <= 1'b1;
            end
            if (header) begin
                in_packet <= header_has_payload;
                pending <= ~header_has_payload;
                payload_index <= 2'd0;
            end
        end
    end

    always @(posedge clk) begin
        if (header) begin
            opcode <= header_opcode;
            address <= queue_data[7:0];
        end
    end

    always @(posedge clk) begin
        if (header)
            words_left <= queue_data[15:8];
        else if (template_word_done)
            words_left <= words_left - 8'd1;
    end

    // write data and template taps share one shift register
    always @(posedge clk) begin
        if (payload_word & is_write)
            payload <= {queue_data[23:0], payload[63:24]};
        else if (payload_word)
            payload <= {queue_data[15:0], payload[63:16]};
    end

    // template writes
    always @(posedge clk) begin
        if (pkt_rst)
            tmpl_wr_en <= 1'b0;
        else
            tmpl_wr_en <= template_word_done;
    end

    always @(posedge clk) begin
        if (header)
            template_word <= queue_data[7:0];
        else if (tmpl_wr_en)
            template_word <= template_word + 8'd1;
    end

    assign tmpl_wr_addr = template_word;
    assign tmpl_wr_data = payload;

    // configuration registers
    always @(posedge clk) begin
        if (rst) begin
            cfg_acc_en <= 1'b0;
            cfg_event_en <= 1'b0;
            cfg_spike_reject <= 1'b0;
            cfg_baseline <= 12'd0;
            cfg_pulse_hi <= 13'd0;
            cfg_pulse_lo <= 13'd0;
            cfg_origin <= 48'd0;
            cfg_bin_shift <= 5'd0;
            cfg_scale_shift <= 5'd0;
            cfg_line_hi <= 15'd0;
            cfg_line_lo <= 15'd0;
        end else if (register_write) begin
            if (address == ADDR_CTRL) begin
                cfg_acc_en <= write_value[0];
                cfg_event_en <= write_value[1];
                cfg_spike_reject <= write_value[2];
            end
            if (address == ADDR_BASELINE)
                cfg_baseline <= write_value[11:0];
            if (address == ADDR_PULSE_HI)
                cfg_pulse_hi <= write_value[12:0];
            if (address == ADDR_PULSE_LO)
                cfg_pulse_lo <= write_value[12:0];
            if (address == ADDR_ORIGIN)
                cfg_origin <= write_value;
            if (address == ADDR_BIN_SHIFT)
                cfg_bin_shift <= write_value[4:0];
            if (address == ADDR_SCALE_SHIFT)
                cfg_scale_shift <= write_value[4:0];
            if (address == ADDR_LINE_HI)
                cfg_line_hi <= write_value[14:0];
            if (address == ADDR_LINE_LO)
                cfg_line_lo <= write_value[14:0];
        end
    end

    always @(posedge clk) begin
        if (rst)
            cfg_bin_write <= 1'b0;
        else
            cfg_bin_write <= register_write & (address == ADDR_ORIGIN | address == ADDR_BIN_SHIFT);
    end

    // swap
    always @(posedge clk) begin
        if (rst) begin
            cfg_bank <= 1'b0;
            swap_start <= 1'b0;
        end else begin
            swap_start <= execute & is_swap;
            if (execute & is_swap)
                cfg_bank <= ~cfg_bank;
        end
    end

    assign swap_bank = ~cfg_bank;

    // status flags, set wins over a clear in the same cycle
    wire [4:0] status_set = {framing_error, st_event_drop, st_bin_sat, st_visit_drop, st_overspeed};
    wire [4:0] status_clear = (register_write & address == ADDR_STATUS) ? write_value[4:0] : 5'd0;

    always @(posedge clk) begin
        if (rst)
            status_flags <= 5'd0;
        else
            status_flags <= (status_flags & ~status_clear) | status_set;
    end

    // saturating counters, a count in the clearing cycle is kept
    always @(posedge clk) begin
        if (rst)
            visit_drops <= 16'd0;
        else if (register_write & address == ADDR_VISIT_DROPS)
            visit_drops <= {15'd0, st_visit_drop};
        else if (st_visit_drop & ~&visit_drops)
            visit_drops <= visit_drops + 16'd1;
    end

    always @(posedge clk) begin
        if (rst)
            event_drops <= 16'd0;
        else if (register_write & address == ADDR_EVENT_DROPS)
            event_drops <= {15'd0, st_event_drop};
        else if (st_event_drop & ~&event_drops)
            event_drops <= event_drops + 16'd1;
    end

    always @(posedge clk) begin
        if (rst)
            out_of_range <= 32'd0;
        else if (register_write & address == ADDR_OUT_OF_RANGE)
            out_of_range <= {31'd0, st_out_of_range};
        else if (st_out_of_range & ~&out_of_range)
            out_of_range <= out_of_range + 32'd1;
    end

    always @(posedge clk) begin
        if (rst)
            framing_errors <= 16'd0;
        else if (register_write & address == ADDR_FRAMING_ERRORS)
            framing_errors <= {15'd0, framing_error};
        else if (framing_error & ~&framing_errors)
            framing_errors <= framing_errors + 16'd1;
    end

    // register read, one cycle after execution
    reg [47:0] read_value;

    always @(*) begin
        read_value = 48'd0;
        case (address)
            ADDR_CTRL: read_value[2:0] = {cfg_spike_reject, cfg_event_en, cfg_acc_en};
            ADDR_BASELINE: read_value[11:0] = cfg_baseline;
            ADDR_PULSE_HI: read_value[12:0] = cfg_pulse_hi;
            ADDR_PULSE_LO: read_value[12:0] = cfg_pulse_lo;
            ADDR_ORIGIN: read_value = cfg_origin;
            ADDR_BIN_SHIFT: read_value[4:0] = cfg_bin_shift;
            ADDR_SCALE_SHIFT: read_value[4:0] = cfg_scale_shift;
            ADDR_LINE_HI: read_value[14:0] = cfg_line_hi;
            ADDR_LINE_LO: read_value[14:0] = cfg_line_lo;
            ADDR_STATUS: read_value[6:0] = {cfg_bank, fit_busy, status_flags};
            ADDR_VISIT_DROPS: read_value[15:0] = visit_drops;
            ADDR_EVENT_DROPS: read_value[15:0] = event_drops;
            ADDR_OUT_OF_RANGE: read_value[31:0] = out_of_range;
            ADDR_SAMPLE_SEQ: read_value[31:0] = sample_seq;
            ADDR_FRAMING_ERRORS: read_value[15:0] = framing_errors;
            default: read_value = 48'd0;
        endcase
    end

    // response
    always @(posedge clk) begin
        if (pkt_rst) begin
            resp_capture <= 1'b0;
            resp_valid <= 1'b0;
        end else begin
            resp_capture <= execute;
            if (resp_capture)
                resp_valid <= 1'b1;
            else if (resp_ready)
                resp_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (resp_capture) begin
            resp_opcode <= opcode;
            resp_error <= error;
            resp_address <= address;
            resp_seq <= sample_seq;
            resp_data <= is_read ? read_value : 48'd0;
        end
    end

    assign resp_word0 = {1'b1, 3'd1, resp_opcode, resp_error, resp_address, 16'd0, resp_seq};
    assign resp_word1 = {16'd0, resp_data};

endmodule
