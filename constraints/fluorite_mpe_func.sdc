source [file join [file dirname [info script]] fluorite_mpe_periods.sdc]

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fab_clk -period $fabric_period [get_ports fab_clk]

# Functional mode holds the scan enable low, so shift paths and the clock
# gates' test enables are timed only in the shift mode.
set_case_analysis 0 [get_ports scan_en]

# The tile's flat run holds every port to its budget at the tile's pins, through the tile's
# buffers and channel wires and against the mean arrival of all four copies. Each core-clock
# port of the block is held to its budget plus that penalty at SS, so that the block leaves
# the tile the margin it consumes ("Fluorite-MPE plan", section Port budgets of the grade).
set tile_penalty [dict create adc_in 110 ifm_in 81 ifm_ready 74 trace_in 64 trace_out 38 scan_in 98 scan_out 95]
set scan_penalty [dict create input [dict get $tile_penalty scan_in] output [dict get $tile_penalty scan_out]]

source [file join [file dirname [info script]] fluorite_mpe_common.sdc]

# adc samples
set core_outside [port_reference core_clk]
set_input_delay {*}$core_outside -max [expr {365 + [dict get $tile_penalty adc_in]}] [get_ports adc_*]
set_input_delay {*}$core_outside -min 0 [get_ports adc_*]

# interferometer stream
set_input_delay {*}$core_outside -max [expr {455 + [dict get $tile_penalty ifm_in]}] [get_ports {ifm_valid ifm_position[*] ifm_increment[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {ifm_valid ifm_position[*] ifm_increment[*]}]
set_output_delay {*}$core_outside -max [expr {455 + [dict get $tile_penalty ifm_ready]}] [get_ports ifm_ready]
set_output_delay {*}$core_outside -min 0 [get_ports ifm_ready]

# trace bus
set_input_delay {*}$core_outside -max [expr {410 + [dict get $tile_penalty trace_in]}] [get_ports trace_in[*]]
set_input_delay {*}$core_outside -min 0 [get_ports trace_in[*]]
set_output_delay {*}$core_outside -max [expr {410 + [dict get $tile_penalty trace_out]}] [get_ports trace_out[*]]
set_output_delay {*}$core_outside -min 0 [get_ports trace_out[*]]

# scan enable
set_input_delay {*}$core_outside -max [expr {0.4 * $core_period}] [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]

# packet ports
set fabric_outside [port_reference fab_clk]
set_input_delay {*}$fabric_outside -max 1000 [get_ports {cmd_valid cmd_data[*] res_ready}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {cmd_valid cmd_data[*] res_ready}]
set_output_delay {*}$fabric_outside -max 1000 [get_ports {cmd_ready res_valid res_data[*]}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {cmd_ready res_valid res_data[*]}]
