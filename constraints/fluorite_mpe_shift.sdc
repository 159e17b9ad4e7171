source [file join [file dirname [info script]] fluorite_mpe_periods.sdc]

create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name fab_clk -period 10000 [get_ports fab_clk]

# Shift mode holds the scan enable high, so every scan flop takes its scan
# input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# scan ports at their budget alone in this mode
set scan_penalty [dict create input 0 output 0]

source [file join [file dirname [info script]] fluorite_mpe_common.sdc]

# core ports
set core_ports [get_ports {adc_* ifm_valid ifm_position[*] ifm_increment[*] trace_in[*]}]
set core_outside [port_reference core_clk]
set_input_delay {*}$core_outside -max 4000 $core_ports
set_input_delay {*}$core_outside -min 0 $core_ports
set_input_delay {*}$core_outside -max 4000 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set_output_delay {*}$core_outside -max 4000 [get_ports {ifm_ready trace_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {ifm_ready trace_out[*]}]

# packet ports
set fabric_outside [port_reference fab_clk]
set_input_delay {*}$fabric_outside -max 4000 [get_ports {cmd_valid cmd_data[*] res_ready}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {cmd_valid cmd_data[*] res_ready}]
set_output_delay {*}$fabric_outside -max 4000 [get_ports {cmd_ready res_valid res_data[*]}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {cmd_ready res_valid res_data[*]}]
