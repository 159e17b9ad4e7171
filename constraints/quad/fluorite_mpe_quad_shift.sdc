source [file join [file dirname [info script]] .. fluorite_mpe_periods.sdc]

create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name fab_clk -period 10000 [get_ports fab_clk]

# Shift mode runs with the scan enable high. It is left free here, because the copies' shift
# models hold their scan flops' and clock gates' scan enable paths as setup and hold arcs of
# scan_en, which a constant would leave untimed.

source [file join [file dirname [info script]] fluorite_mpe_quad_common.sdc]

foreach copy {0 1 2 3} {
    # core ports
    port_budget core_clk $copy input 4000 [get_ports "adc${copy}_* ifm${copy}_valid ifm${copy}_position[*] ifm${copy}_increment[*]"]
    port_budget core_clk $copy output 4000 [get_ports "ifm${copy}_ready"]

    # packet ports
    port_budget fab_clk $copy input 4000 [get_ports "cmd${copy}_valid cmd${copy}_data[*] res${copy}_ready"]
    port_budget fab_clk $copy output 4000 [get_ports "cmd${copy}_ready res${copy}_valid res${copy}_data[*]"]
}

# trace bus and scan enable
port_budget core_clk 0 input 4000 [get_ports trace_in[*]]
port_budget core_clk 3 output 4000 [get_ports trace_out[*]]
port_budget core_clk 0 input 4000 [get_ports scan_en]
