// The tile bench's model of the 256 x 64 SRAM. It stores and reads as the block bench's model
// does, with read data defined only after a read access, and has no preload, which the tile
// cannot use. It also watches the chip enable while the bench shifts: the plan (section Scan)
// has scan_en force every chip enable low, and a bench sets shifting while scan_en is high.
package sram_shift_check;

  bit shifting = 1'b0;
  int shift_number = 0;
  int srams = 0;
  int srams_clocked = 0;
  int unsigned enabled_edges = 0;
  string first_sram = "";

endpackage

module fakeram_256x64 (
    output reg  [63:0] rd_out,
    input  wire [7:0]  addr_in,
    input  wire        we_in,
    input  wire [63:0] wd_in,
    input  wire        clk,
    input  wire        ce_in
);

    reg [63:0] mem [0:255];

    always @(posedge clk) begin
        if (ce_in & we_in)
            mem[addr_in] <= wd_in;
        if (ce_in & ~we_in)
            rd_out <= mem[addr_in];
        else
            rd_out <= {64{1'bx}};
    end

    // each memory counts once a shift, at its first edge in it
    int clocked_in = 0;

    initial sram_shift_check::srams++;

    always @(posedge clk) begin
        if (sram_shift_check::shifting) begin
            if (clocked_in != sram_shift_check::shift_number)
                sram_shift_check::srams_clocked++;
            clocked_in = sram_shift_check::shift_number;
            if (ce_in !== 1'b0) begin
                if (sram_shift_check::enabled_edges == 0)
                    sram_shift_check::first_sram = $sformatf("%m");
                sram_shift_check::enabled_edges++;
            end
        end
    end

endmodule
