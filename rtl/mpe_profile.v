module mpe_profile (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire [7:0]   acc_mem_ce,
    input  wire [7:0]   acc_mem_we,
    input  wire [63:0]  acc_mem_addr,
    input  wire [511:0] acc_mem_wdata,
    input  wire [7:0]   fit_mem_ce,
    input  wire [7:0]   fit_mem_we,
    input  wire [63:0]  fit_mem_addr,
    input  wire [511:0] fit_mem_wdata,
    output wire [511:0] mem_rdata,
    input  wire         tmpl_rd_ce,
    input  wire [7:0]   tmpl_rd_addr,
    input  wire         tmpl_wr_en,
    input  wire [7:0]   tmpl_wr_addr,
    input  wire [63:0]  tmpl_wr_data,
    output wire [63:0]  tmpl_rdata,
    output reg          clear_busy
);

    // bank clear after reset
    reg [7:0] clear_addr;

    always @(posedge clk) begin
        if (rst) begin
            clear_busy <= 1'b1;
            clear_addr <= 8'd0;
        end else begin
            clear_busy <= clear_busy & ~&clear_addr;
            clear_addr <= clear_addr + {7'd0, clear_busy};
        end
    end

    // request select
    // The clear takes the accumulator's data, which is zero while it is idle,
    // and the accumulator is idle until commands are taken.
    wire [7:0]   ce;
    wire [7:0]   we;
    wire [63:0]  addr;
    wire [511:0] wdata;

    genvar m;
    generate
        for (m = 0; m < 8; m = m + 1) begin : g_select
            wire accumulate = acc_mem_ce[m] | clear_busy;
            assign ce[m] = accumulate | fit_mem_ce[m];
            assign we[m] = accumulate ? (acc_mem_we[m] | clear_busy) : fit_mem_we[m];
            assign addr[8*m +: 8] = clear_busy ? clear_addr : (acc_mem_ce[m] ? acc_mem_addr[8*m +: 8] : fit_mem_addr[8*m +: 8]);
            assign wdata[64*m +: 64] = accumulate ? acc_mem_wdata[64*m +: 64] : fit_mem_wdata[64*m +: 64];
        end
    endgenerate

    // bank A
    mpe_sram u_prof_a0 (
        .clk(clk),
        .ce(ce[0]),
        .we(we[0]),
        .addr(addr[7:0]),
        .wdata(wdata[63:0]),
        .rdata(mem_rdata[63:0]),
        .scan_en(scan_en)
    );

    mpe_sram u_prof_a1 (
        .clk(clk),
        .ce(ce[1]),
        .we(we[1]),
        .addr(addr[15:8]),
        .wdata(wdata[127:64]),
        .rdata(mem_rdata[127:64]),
        .scan_en(scan_en)
    );

    mpe_sram u_prof_a2 (
        .clk(clk),
        .ce(ce[2]),
        .we(we[2]),
        .addr(addr[23:16]),
        .wdata(wdata[191:128]),
        .rdata(mem_rdata[191:128]),
        .scan_en(scan_en)
    );

    mpe_sram u_prof_a3 (
        .clk(clk),
        .ce(ce[3]),
        .we(we[3]),
        .addr(addr[31:24]),
        .wdata(wdata[255:192]),
        .rdata(mem_rdata[255:192]),
        .scan_en(scan_en)
    );

    // bank B
    mpe_sram u_prof_b0 (
        .clk(clk),
        .ce(ce[4]),
        .we(we[4]),
        .addr(addr[39:32]),
        .wdata(wdata[319:256]),
        .rdata(mem_rdata[319:256]),
        .scan_en(scan_en)
    );

    mpe_sram u_prof_b1 (
        .clk(clk),
        .ce(ce[5]),
        .we(we[5]),
        .addr(addr[47:40]),
        .wdata(wdata[383:320]),
        .rdata(mem_rdata[383:320]),
        .scan_en(scan_en)
    );

    mpe_sram u_prof_b2 (
        .clk(clk),
        .ce(ce[6]),
        .we(we[6]),
        .addr(addr[55:48]),
        .wdata(wdata[447:384]),
        .rdata(mem_rdata[447:384]),
        .scan_en(scan_en)
    );

    mpe_sram u_prof_b3 (
        .clk(clk),
        .ce(ce[7]),
        .we(we[7]),
        .addr(addr[63:56]),
        .wdata(wdata[511:448]),
        .rdata(mem_rdata[511:448]),
        .scan_en(scan_en)
    );

    // template, written by the packet path and read by the fit path
    mpe_sram u_tmpl (
        .clk(clk),
        .ce(tmpl_rd_ce | tmpl_wr_en),
        .we(tmpl_wr_en),
        .addr(tmpl_wr_en ? tmpl_wr_addr : tmpl_rd_addr),
        .wdata(tmpl_wr_data),
        .rdata(tmpl_rdata),
        .scan_en(scan_en)
    );

endmodule
