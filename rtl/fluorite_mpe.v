module fluorite_mpe #(
    parameter LANES = 12
) (
    input  wire         core_clk,
    input  wire         core_rst_n,
    input  wire         fab_clk,
    input  wire         fab_rst_n,

    input  wire         adc_valid,
    input  wire [11:0]  adc_data,

    input  wire         ifm_valid,
    input  wire [47:0]  ifm_position,
    input  wire [23:0]  ifm_increment,
    output wire         ifm_ready,

    input  wire [264:0] trace_in,
    output wire [264:0] trace_out,

    input  wire         cmd_valid,
    input  wire [31:0]  cmd_data,
    output wire         cmd_ready,

    output wire         res_valid,
    output wire [63:0]  res_data,
    input  wire         res_ready,

    input  wire         scan_en,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out
);

    // resets, one synchronizer per pin and domain
    wire core_block;
    wire core_rst;
    wire fabc_block;
    wire fabc_rst;
    wire fab_block;
    wire fab_rst;
    wire corf_block;
    wire corf_rst;

    mpe_reset_sync #(.DELAY(14)) u_core_rst_core (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .block (core_block),
        .rst   (core_rst)
    );

    mpe_reset_sync #(.DELAY(14)) u_fab_rst_core (
        .clk   (core_clk),
        .rst_n (fab_rst_n),
        .block (fabc_block),
        .rst   (fabc_rst)
    );

    mpe_reset_sync #(.DELAY(1)) u_fab_rst_fab (
        .clk   (fab_clk),
        .rst_n (fab_rst_n),
        .block (fab_block),
        .rst   (fab_rst)
    );

    mpe_reset_sync #(.DELAY(1)) u_core_rst_fab (
        .clk   (fab_clk),
        .rst_n (core_rst_n),
        .block (corf_block),
        .rst   (corf_rst)
    );

    wire pkt_rst = core_rst | fabc_rst;
    wire pkt_block = core_block | fabc_block;
    wire fab_side_rst = fab_rst | corf_rst;
    wire fab_side_block = fab_block | corf_block;

    // scan chains are stitched in the layout
    assign scan_out = 16'd0;

    // trace bus
    mpe_trace u_trace (
        .clk       (core_clk),
        .trace_in  (trace_in),
        .trace_out (trace_out)
    );

    // configuration
    wire        cfg_acc_en;
    wire        cfg_event_en;
    wire        cfg_spike_reject;
    wire [11:0] cfg_baseline;
    wire [12:0] cfg_pulse_hi;
    wire [12:0] cfg_pulse_lo;
    wire [47:0] cfg_origin;
    wire [4:0]  cfg_bin_shift;
    wire        cfg_bank;
    wire        cfg_bin_write;
    wire [4:0]  cfg_scale_shift;
    wire [14:0] cfg_line_hi;
    wire [14:0] cfg_line_lo;

    // interpolator
    wire [47:0] position;
    wire        position_reload;

    mpe_interp u_interp (
        .clk             (core_clk),
        .rst             (core_rst),
        .port_block      (core_block),
        .ifm_valid       (ifm_valid),
        .ifm_position    (ifm_position),
        .ifm_increment   (ifm_increment),
        .ifm_ready       (ifm_ready),
        .position        (position),
        .position_reload (position_reload)
    );

    // front end
    wire [31:0] sample_seq;
    wire        pair_valid;
    wire [47:0] pair_position;
    wire [47:0] pair_origin;
    wire [4:0]  pair_bin_shift;
    wire        sample_valid;
    wire [12:0] sample_value;
    wire        sample_acc_en;
    wire        sample_bank;
    wire        sample_excuse;
    wire [1:0]  sample_pending;
    wire        event_valid;
    wire [47:0] event_start;
    wire [47:0] event_end;
    wire [12:0] event_peak;

    mpe_frontend u_frontend (
        .clk             (core_clk),
        .rst             (core_rst),
        .adc_valid       (adc_valid),
        .adc_data        (adc_data),
        .position        (position),
        .position_reload (position_reload),
        .cfg_acc_en      (cfg_acc_en),
        .cfg_event_en    (cfg_event_en),
        .cfg_spike_reject(cfg_spike_reject),
        .cfg_baseline    (cfg_baseline),
        .cfg_pulse_hi    (cfg_pulse_hi),
        .cfg_pulse_lo    (cfg_pulse_lo),
        .cfg_origin      (cfg_origin),
        .cfg_bin_shift   (cfg_bin_shift),
        .cfg_bank        (cfg_bank),
        .cfg_bin_write   (cfg_bin_write),
        .sample_seq      (sample_seq),
        .pair_valid      (pair_valid),
        .pair_position   (pair_position),
        .pair_origin     (pair_origin),
        .pair_bin_shift  (pair_bin_shift),
        .sample_valid    (sample_valid),
        .sample_value    (sample_value),
        .sample_acc_en   (sample_acc_en),
        .sample_bank     (sample_bank),
        .sample_excuse   (sample_excuse),
        .sample_pending  (sample_pending),
        .event_valid     (event_valid),
        .event_start     (event_start),
        .event_end       (event_end),
        .event_peak      (event_peak)
    );

    // bin mapper
    wire [9:0] bin;
    wire       bin_in_range;
    wire       st_out_of_range;

    mpe_binmap u_binmap (
        .clk             (core_clk),
        .rst             (core_rst),
        .pair_valid      (pair_valid),
        .pair_position   (pair_position),
        .pair_origin     (pair_origin),
        .pair_bin_shift  (pair_bin_shift),
        .bin             (bin),
        .bin_in_range    (bin_in_range),
        .st_out_of_range (st_out_of_range)
    );

    // bin accumulator
    wire [511:0] mem_rdata;
    wire [7:0]   acc_mem_ce;
    wire [7:0]   acc_mem_we;
    wire [63:0]  acc_mem_addr;
    wire [511:0] acc_mem_wdata;
    wire [1:0]   acc_pending;
    wire         st_overspeed;
    wire         st_visit_drop;
    wire         st_bin_sat;

    mpe_binacc u_binacc (
        .clk            (core_clk),
        .rst            (core_rst),
        .sample_valid   (sample_valid),
        .sample_value   (sample_value),
        .sample_acc_en  (sample_acc_en),
        .sample_bank    (sample_bank),
        .sample_excuse  (sample_excuse),
        .sample_pending (sample_pending),
        .bin            (bin),
        .bin_in_range   (bin_in_range),
        .mem_rdata      (mem_rdata),
        .acc_mem_ce     (acc_mem_ce),
        .acc_mem_we     (acc_mem_we),
        .acc_mem_addr   (acc_mem_addr),
        .acc_mem_wdata  (acc_mem_wdata),
        .acc_pending    (acc_pending),
        .st_overspeed   (st_overspeed),
        .st_visit_drop  (st_visit_drop),
        .st_bin_sat     (st_bin_sat)
    );

    // profile banks and template
    wire [7:0]   fit_mem_ce;
    wire [7:0]   fit_mem_we;
    wire [63:0]  fit_mem_addr;
    wire [511:0] fit_mem_wdata;
    wire         tmpl_rd_ce;
    wire [7:0]   tmpl_rd_addr;
    wire [63:0]  tmpl_rdata;
    wire         tmpl_wr_en;
    wire [7:0]   tmpl_wr_addr;
    wire [63:0]  tmpl_wr_data;
    wire         clear_busy;

    mpe_profile u_profile (
        .clk           (core_clk),
        .rst           (core_rst),
        .scan_en       (scan_en),
        .acc_mem_ce    (acc_mem_ce),
        .acc_mem_we    (acc_mem_we),
        .acc_mem_addr  (acc_mem_addr),
        .acc_mem_wdata (acc_mem_wdata),
        .fit_mem_ce    (fit_mem_ce),
        .fit_mem_we    (fit_mem_we),
        .fit_mem_addr  (fit_mem_addr),
        .fit_mem_wdata (fit_mem_wdata),
        .mem_rdata     (mem_rdata),
        .tmpl_rd_ce    (tmpl_rd_ce),
        .tmpl_rd_addr  (tmpl_rd_addr),
        .tmpl_wr_en    (tmpl_wr_en),
        .tmpl_wr_addr  (tmpl_wr_addr),
        .tmpl_wr_data  (tmpl_wr_data),
        .tmpl_rdata    (tmpl_rdata),
        .clear_busy    (clear_busy)
    );

    // fit sequencer
    wire        swap_start;
    wire        swap_bank;
    wire        fit_busy;
    wire        result_done;
    wire        lane_run;
    wire [15:0] lane_p;
    wire        lane_parity;
    wire        lane_first;
    wire        lane_last;
    wire        lane_last_pass;
    wire [15:0] lane_tap;
    wire        lane_tag;
    wire        fit_start;
    wire        scan_valid;
    wire [14:0] line_hi;
    wire [14:0] line_lo;
    wire [31:0] hit_total;
    wire        scale_sat;

    mpe_fitseq #(.LANES(LANES)) u_fitseq (
        .clk             (core_clk),
        .rst             (core_rst),
        .scan_en         (scan_en),
        .swap_start      (swap_start),
        .swap_bank       (swap_bank),
        .cfg_scale_shift (cfg_scale_shift),
        .cfg_line_hi     (cfg_line_hi),
        .cfg_line_lo     (cfg_line_lo),
        .acc_pending     (acc_pending),
        .result_done     (result_done),
        .fit_busy        (fit_busy),
        .fit_mem_ce      (fit_mem_ce),
        .fit_mem_we      (fit_mem_we),
        .fit_mem_addr    (fit_mem_addr),
        .fit_mem_wdata   (fit_mem_wdata),
        .mem_rdata       (mem_rdata),
        .tmpl_rd_ce      (tmpl_rd_ce),
        .tmpl_rd_addr    (tmpl_rd_addr),
        .tmpl_rdata      (tmpl_rdata),
        .lane_run        (lane_run),
        .lane_p          (lane_p),
        .lane_parity     (lane_parity),
        .lane_first      (lane_first),
        .lane_last       (lane_last),
        .lane_last_pass  (lane_last_pass),
        .lane_tap        (lane_tap),
        .lane_tag        (lane_tag),
        .fit_start       (fit_start),
        .scan_valid      (scan_valid),
        .line_hi         (line_hi),
        .line_lo         (line_lo),
        .hit_total       (hit_total),
        .scale_sat       (scale_sat)
    );

    // correlator lanes, taps flow up the row and results flow down to lane 0
    wire [15:0] tap_chain [0:LANES];
    wire        tag_chain [0:LANES];
    wire [47:0] result_chain [0:LANES];
    wire        result_valid_chain [0:LANES];

    assign tap_chain[0] = lane_tap;
    assign tag_chain[0] = lane_tag;
    assign result_chain[LANES] = 48'd0;
    assign result_valid_chain[LANES] = 1'b0;

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : gen_lane
            mpe_lane #(.LANES(LANES), .INDEX(lane)) u_lane (
                .clk              (core_clk),
                .rst              (core_rst),
                .scan_en          (scan_en),
                .run              (lane_run),
                .p_in             (lane_p),
                .parity_in        (lane_parity),
                .first_in         (lane_first),
                .last_in          (lane_last),
                .last_pass_in     (lane_last_pass),
                .tap_in           (tap_chain[lane]),
                .tag_in           (tag_chain[lane]),
                .tap_out          (tap_chain[lane + 1]),
                .tag_out          (tag_chain[lane + 1]),
                .result_in        (result_chain[lane + 1]),
                .result_valid_in  (result_valid_chain[lane + 1]),
                .result_out       (result_chain[lane]),
                .result_valid_out (result_valid_chain[lane])
            );
        end
    endgenerate

    // fitter
    wire        fit_res_valid;
    wire [63:0] fit_res_data;
    wire        fit_res_last;
    wire        fit_res_ready;

    mpe_fitter u_fitter (
        .clk           (core_clk),
        .rst           (core_rst),
        .scan_en       (scan_en),
        .fit_start     (fit_start),
        .scan_valid    (scan_valid),
        .scan_p        (lane_p),
        .line_hi       (line_hi),
        .line_lo       (line_lo),
        .hit_total     (hit_total),
        .scale_sat     (scale_sat),
        .corr_valid    (result_valid_chain[0]),
        .corr_value    (result_chain[0]),
        .fit_res_valid (fit_res_valid),
        .fit_res_data  (fit_res_data),
        .fit_res_last  (fit_res_last),
        .fit_res_ready (fit_res_ready),
        .result_done   (result_done)
    );

    // command queue, fabric to core
    wire        cmd_queue_valid;
    wire [31:0] cmd_queue_data;
    wire        cmd_queue_ready;

    mpe_cdc_fifo #(.WIDTH(32), .DEPTH(16)) u_cmd_fifo (
        .scan_en  (scan_en),
        .wr_clk   (fab_clk),
        .wr_rst   (fab_side_rst),
        .wr_block (fab_side_block),
        .wr_valid (cmd_valid),
        .wr_data  (cmd_data),
        .wr_ready (cmd_ready),
        .rd_clk   (core_clk),
        .rd_rst   (pkt_rst),
        .rd_block (pkt_block),
        .rd_valid (cmd_queue_valid),
        .rd_data  (cmd_queue_data),
        .rd_ready (cmd_queue_ready)
    );

    // command parser and registers
    wire        resp_valid;
    wire [63:0] resp_word0;
    wire [63:0] resp_word1;
    wire        resp_ready;
    wire        st_event_drop;

    mpe_cmd u_cmd (
        .clk             (core_clk),
        .rst             (core_rst),
        .pkt_rst         (pkt_rst),
        .pkt_block       (pkt_block),
        .queue_valid     (cmd_queue_valid),
        .queue_data      (cmd_queue_data),
        .queue_ready     (cmd_queue_ready),
        .sample_seq      (sample_seq),
        .clear_busy      (clear_busy),
        .fit_busy        (fit_busy),
        .st_overspeed    (st_overspeed),
        .st_visit_drop   (st_visit_drop),
        .st_bin_sat      (st_bin_sat),
        .st_out_of_range (st_out_of_range),
        .st_event_drop   (st_event_drop),
        .cfg_acc_en      (cfg_acc_en),
        .cfg_event_en    (cfg_event_en),
        .cfg_spike_reject(cfg_spike_reject),
        .cfg_baseline    (cfg_baseline),
        .cfg_pulse_hi    (cfg_pulse_hi),
        .cfg_pulse_lo    (cfg_pulse_lo),
        .cfg_origin      (cfg_origin),
        .cfg_bin_shift   (cfg_bin_shift),
        .cfg_bank        (cfg_bank),
        .cfg_bin_write   (cfg_bin_write),
        .cfg_scale_shift (cfg_scale_shift),
        .cfg_line_hi     (cfg_line_hi),
        .cfg_line_lo     (cfg_line_lo),
        .swap_start      (swap_start),
        .swap_bank       (swap_bank),
        .tmpl_wr_en      (tmpl_wr_en),
        .tmpl_wr_addr    (tmpl_wr_addr),
        .tmpl_wr_data    (tmpl_wr_data),
        .resp_valid      (resp_valid),
        .resp_word0      (resp_word0),
        .resp_word1      (resp_word1),
        .resp_ready      (resp_ready)
    );

    // result packetizer
    wire        res_queue_valid;
    wire [63:0] res_queue_data;
    wire        res_queue_ready;

    mpe_res u_res (
        .clk           (core_clk),
        .rst           (core_rst),
        .pkt_rst       (pkt_rst),
        .scan_en       (scan_en),
        .event_valid   (event_valid),
        .event_start   (event_start),
        .event_end     (event_end),
        .event_peak    (event_peak),
        .st_event_drop (st_event_drop),
        .fit_res_valid (fit_res_valid),
        .fit_res_data  (fit_res_data),
        .fit_res_last  (fit_res_last),
        .fit_res_ready (fit_res_ready),
        .resp_valid    (resp_valid),
        .resp_word0    (resp_word0),
        .resp_word1    (resp_word1),
        .resp_ready    (resp_ready),
        .queue_valid   (res_queue_valid),
        .queue_data    (res_queue_data),
        .queue_ready   (res_queue_ready)
    );

    // result queue, core to fabric
    mpe_cdc_fifo #(.WIDTH(64), .DEPTH(16)) u_res_fifo (
        .scan_en  (scan_en),
        .wr_clk   (core_clk),
        .wr_rst   (pkt_rst),
        .wr_block (pkt_block),
        .wr_valid (res_queue_valid),
        .wr_data  (res_queue_data),
        .wr_ready (res_queue_ready),
        .rd_clk   (fab_clk),
        .rd_rst   (fab_side_rst),
        .rd_block (fab_side_block),
        .rd_valid (res_valid),
        .rd_data  (res_data),
        .rd_ready (res_ready)
    );

endmodule
