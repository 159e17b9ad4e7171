# written by make quad-arrival from the block's final netlist and extraction, not by hand
set block_arrival {
    core_clk {SS 224.1 TT 168.3 FF 136.5}
    fab_clk {SS 85.0 TT 64.0 FF 51.7}
}
