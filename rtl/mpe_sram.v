module mpe_sram (
    input  wire        clk,
    input  wire        ce,
    input  wire        we,
    input  wire [7:0]  addr,
    input  wire [63:0] wdata,
    output wire [63:0] rdata,
    input  wire        scan_en
);

    // no access while the chains shift
    wire enable = ce & ~scan_en;

    fakeram_256x64 u_ram (
        .rd_out(rdata),
        .addr_in(addr),
        .we_in(we),
        .wd_in(wdata),
        .clk(clk),
        .ce_in(enable)
    );

endmodule
