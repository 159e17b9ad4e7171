module mpe_res (
    input  wire        clk,
    input  wire        rst,
    input  wire        pkt_rst,
    input  wire        scan_en,

    input  wire        event_valid,
    input  wire [47:0] event_start,
    input  wire [47:0] event_end,
    input  wire [12:0] event_peak,
    output reg         st_event_drop,

    input  wire        fit_res_valid,
    input  wire [63:0] fit_res_data,
    input  wire        fit_res_last,
    output wire        fit_res_ready,

    input  wire        resp_valid,
    input  wire [63:0] resp_word0,
    input  wire [63:0] resp_word1,
    output wire        resp_ready,

    output reg         queue_valid,
    output reg  [63:0] queue_data,
    input  wire        queue_ready
);

    localparam SOURCE_FIT = 2'd0;
    localparam SOURCE_RESPONSE = 2'd1;
    localparam SOURCE_EVENT = 2'd2;

    reg  [11:0]  event_number;
    reg  [1:0]   event_write;
    reg  [1:0]   event_read;
    reg  [2:0]   event_count;
    wire [120:0] event_entry [0:3];
    reg          packet_open;
    reg  [1:0]   packet_source;

    // event queue
    wire event_full = event_count[2];
    wire event_accept = event_valid & ~pkt_rst & ~event_full;

    always @(posedge clk) begin
        if (rst) begin
            event_number <= 12'd0;
            st_event_drop <= 1'b0;
        end else begin
            st_event_drop <= event_valid & ~event_accept;
            if (event_valid)
                event_number <= event_number + 12'd1;
        end
    end

    // one gated clock per entry in place of load enables
    genvar entry;
    generate
        for (entry = 0; entry < 4; entry = entry + 1) begin : g_event
            wire entry_clk;
            reg  [120:0] fields;

            mpe_clock_gate u_entry_gate (
                .clk(clk),
                .en(event_accept & event_write == entry),
                .rst(pkt_rst),
                .scan_en(scan_en),
                .gclk(entry_clk)
            );

            always @(posedge entry_clk) begin
                fields <= {event_number, event_peak, event_start, event_end};
            end

            assign event_entry[entry] = fields;
        end
    endgenerate

    wire [120:0] event_head = event_entry[event_read];
    wire [63:0]  event_word0 = {1'b1, 3'd3, event_head[120:109], event_head[95:48]};
    wire [63:0]  event_word1 = {3'd0, event_head[108:96], event_head[47:0]};

    // arbitration, fit result first, then response, then event
    wire advance = queue_ready & ~pkt_rst;
    wire choose_fit = ~packet_open & fit_res_valid;
    wire choose_response = ~packet_open & ~fit_res_valid & resp_valid;
    wire choose_event = ~packet_open & ~fit_res_valid & ~resp_valid & event_count != 3'd0;
    wire continue_fit = packet_open & packet_source == SOURCE_FIT & fit_res_valid;
    wire finish_response = packet_open & packet_source == SOURCE_RESPONSE;
    wire finish_event = packet_open & packet_source == SOURCE_EVENT;

    // after a reset the rest of a cut fit result is dropped up to the next start bit
    wire fit_discard = choose_fit & ~fit_res_data[63];

    assign fit_res_ready = ~pkt_rst & (fit_discard | (advance & (choose_fit | continue_fit)));
    assign resp_ready = advance & finish_response;
    wire event_pop = advance & finish_event;

    wire load = advance & ((choose_fit & ~fit_discard) | continue_fit | choose_response | finish_response | choose_event | finish_event);

    always @(posedge clk) begin
        if (pkt_rst) begin
            packet_open <= 1'b0;
            packet_source <= SOURCE_FIT;
        end else if (advance) begin
            if (choose_fit & ~fit_discard) begin
                packet_open <= ~fit_res_last;
                packet_source <= SOURCE_FIT;
            end else if (continue_fit) begin
                packet_open <= ~fit_res_last;
            end else if (choose_response) begin
                packet_open <= 1'b1;
                packet_source <= SOURCE_RESPONSE;
            end else if (choose_event) begin
                packet_open <= 1'b1;
                packet_source <= SOURCE_EVENT;
            end else if (finish_response | finish_event) begin
                packet_open <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (pkt_rst) begin
            event_write <= 2'd0;
            event_read <= 2'd0;
            event_count <= 3'd0;
        end else begin
            if (event_accept)
                event_write <= event_write + 2'd1;
            if (event_pop)
                event_read <= event_read + 2'd1;
            if (event_accept & ~event_pop)
                event_count <= event_count + 3'd1;
            else if (event_pop & ~event_accept)
                event_count <= event_count - 3'd1;
        end
    end

    // output register
    always @(posedge clk) begin
        if (pkt_rst)
            queue_valid <= 1'b0;
        else if (load)
            queue_valid <= 1'b1;
        else if (queue_ready)
            queue_valid <= 1'b0;
    end

    always @(posedge clk) begin
        if (load) begin
            if (choose_fit | continue_fit)
                queue_data <= fit_res_data;
            else if (choose_response)
                queue_data <= resp_word0;
            else if (finish_response)
                queue_data <= resp_word1;
            else if (choose_event)
                queue_data <= event_word0;
            else
                queue_data <= event_word1;
        end
    end

endmodule
