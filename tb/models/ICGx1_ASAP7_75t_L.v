// Edges of a gated clock while its latched functional enable is low. A testbench sets
// functional once it holds scan_en low, and must find no such edge.
package clock_gate_check;

  bit functional = 1'b0;
  int unsigned disabled_edges = 0;
  string first_gate = "";

endpackage

module ICGx1_ASAP7_75t_L (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);

    // blocking latch and a continuous AND keep GCLK in the same time step and
    // region as CLK, so registers on GCLK and on CLK sample the same values
    reg enable_latch;
    reg function_latch;

    always @(CLK or ENA or SE) begin
        if (!CLK) begin
            enable_latch = ENA | SE;
            function_latch = ENA;
        end
    end

    assign GCLK = CLK & enable_latch;

    always @(posedge GCLK) begin
        if (clock_gate_check::functional && function_latch === 1'b0) begin
            if (clock_gate_check::disabled_edges == 0)
                clock_gate_check::first_gate = $sformatf("%m");
            clock_gate_check::disabled_edges++;
        end
    end

endmodule
