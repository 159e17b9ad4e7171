create_clock -name core_clk -period 909 [get_ports core_clk]
create_clock -name fab_clk -period 2500 [get_ports fab_clk]

# Functional mode holds the scan enable low, so shift paths and the clock
# gates' test enables are timed only in the shift mode.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] fluorite_mpe_common.sdc]

# adc samples
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 365 [get_ports adc_*]
set_input_delay {*}$core_outside -min 0 [get_ports adc_*]

# interferometer stream
set_input_delay {*}$core_outside -max 455 [get_ports {ifm_valid ifm_position[*] ifm_increment[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {ifm_valid ifm_position[*] ifm_increment[*]}]
set_output_delay {*}$core_outside -max 455 [get_ports ifm_ready]
set_output_delay {*}$core_outside -min 0 [get_ports ifm_ready]

# trace bus
set_input_delay {*}$core_outside -max 410 [get_ports trace_in[*]]
set_input_delay {*}$core_outside -min 0 [get_ports trace_in[*]]
set_output_delay {*}$core_outside -max 410 [get_ports trace_out[*]]
set_output_delay {*}$core_outside -min 0 [get_ports trace_out[*]]

# scan enable
set_input_delay {*}$core_outside -max 364 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]

# packet ports
set fabric_outside [at_mean_arrival fab_clk]
set_input_delay {*}$fabric_outside -max 1000 [get_ports {cmd_valid cmd_data[*] res_ready}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {cmd_valid cmd_data[*] res_ready}]
set_output_delay {*}$fabric_outside -max 1000 [get_ports {cmd_ready res_valid res_data[*]}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {cmd_ready res_valid res_data[*]}]
