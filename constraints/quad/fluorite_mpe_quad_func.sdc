source [file join [file dirname [info script]] .. fluorite_mpe_periods.sdc]

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fab_clk -period $fabric_period [get_ports fab_clk]

# Functional mode holds the scan enable low, so shift paths are timed only in the shift mode.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] fluorite_mpe_quad_common.sdc]

foreach copy {0 1 2 3} {
    # adc samples
    port_budget core_clk $copy input 365 [get_ports "adc${copy}_*"]

    # interferometer stream
    port_budget core_clk $copy input 455 [get_ports "ifm${copy}_valid ifm${copy}_position[*] ifm${copy}_increment[*]"]
    port_budget core_clk $copy output 455 [get_ports "ifm${copy}_ready"]

    # packet ports
    port_budget fab_clk $copy input 1000 [get_ports "cmd${copy}_valid cmd${copy}_data[*] res${copy}_ready"]
    port_budget fab_clk $copy output 1000 [get_ports "cmd${copy}_ready res${copy}_valid res${copy}_data[*]"]
}

# trace bus, into the first copy and out of the last
port_budget core_clk 0 input 410 [get_ports trace_in[*]]
port_budget core_clk 3 output 410 [get_ports trace_out[*]]

# scan enable
port_budget core_clk 0 input [expr {0.4 * $core_period}] [get_ports scan_en]
