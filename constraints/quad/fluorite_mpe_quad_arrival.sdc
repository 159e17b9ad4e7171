# written by make quad-arrival from the block's final netlist and extraction, not by hand
set block_arrival {
    core_clk {SS 219.7 TT 166.7 FF 136.3}
    fab_clk {SS 85.3 TT 64.8 FF 52.8}
}
