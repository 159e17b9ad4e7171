// Words that a testbench places straight into a memory, each taken at the next clock
// edge by the memory that it names (0 to 3 bank A, 4 to 7 bank B, 8 the template).
package fakeram_preload;

  localparam int DEPTH = 64;

  int unsigned posted = 0;
  int target [DEPTH];
  logic [7:0] address [DEPTH];
  logic [63:0] word [DEPTH];

  function automatic void post(input int memory, input logic [7:0] at, input logic [63:0] value);
    target[posted % DEPTH] = memory;
    address[posted % DEPTH] = at;
    word[posted % DEPTH] = value;
    posted++;
  endfunction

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

    // read data is defined only after a read access
    always @(posedge clk) begin
        if (ce_in & ~we_in) begin
            rd_out <= mem[addr_in];
        end else begin
            rd_out <= {64{1'bx}};
        end
    end

    // The memory finds its own number from its instance name, which holds u_prof_a0 to
    // u_prof_b3 or u_tmpl in the RTL and in a flat netlist alike.
    int identity = -1;
    int unsigned taken = 0;

    initial begin
        string path;
        string names [9];
        path = $sformatf("%m");
        names = '{"u_prof_a0", "u_prof_a1", "u_prof_a2", "u_prof_a3",
                  "u_prof_b0", "u_prof_b1", "u_prof_b2", "u_prof_b3", "u_tmpl"};
        for (int memory = 0; memory < 9; memory++)
            for (int at = 0; at + names[memory].len() <= path.len(); at++)
                if (path.substr(at, at + names[memory].len() - 1) == names[memory])
                    identity = memory;
    end

    always @(posedge clk) begin
        if (ce_in & we_in) begin
            mem[addr_in] <= wd_in;
        end
        while (taken != fakeram_preload::posted) begin
            if (fakeram_preload::target[taken % fakeram_preload::DEPTH] == identity) begin
                mem[fakeram_preload::address[taken % fakeram_preload::DEPTH]]
                    <= fakeram_preload::word[taken % fakeram_preload::DEPTH];
            end
            taken++;
        end
    end

endmodule
