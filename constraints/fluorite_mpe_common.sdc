# clock uncertainty
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
set_clock_uncertainty -setup 75 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks fab_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM Liberty is one typical view for every corner, so its own delays
# carry 10% each way instead of the 5% that the cell libraries get.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

source /opt/signoff/sdc.tcl

# Port budgets count from the register nearest the clock's mean arrival. A session that times
# several corners at once names that register as a session of the slow corner alone finds it,
# because the Vt swap must judge each port path against the same arrival as the guard-band
# check and sign-off do.
proc port_reference {clock} {
    if {[info exists ::port_reference_pin($clock)]} {
        return [list -clock $clock -reference_pin [get_pins $::port_reference_pin($clock)]]
    }
    return [at_mean_arrival $clock]
}

# packet FIFO crossings
set core_registers [all_registers -clock core_clk]
set fabric_registers [all_registers -clock fab_clk]
set crossing_bound $core_period

# The command FIFO sends its Gray write pointer and its words (read through the
# read mux) from the fabric clock to the core, and the result FIFO sends its
# Gray read pointer back. One functional core period, in every mode, bounds
# the pointer skew and keeps the words ahead of the synchronized pointer; hold
# is meaningless between the clocks.
set_max_delay $crossing_bound -ignore_clock_latency -from $fabric_registers -to $core_registers
set_false_path -hold -from $fabric_registers -to $core_registers

# The result FIFO sends its Gray write pointer and its words (read through the
# read mux) from the core to the fabric clock, and the command FIFO sends its
# Gray read pointer back, under the same one-period bound and without hold.
set_max_delay $crossing_bound -ignore_clock_latency -from $core_registers -to $fabric_registers
set_false_path -hold -from $core_registers -to $fabric_registers

# reset pins
set reset_ports [get_ports {core_rst_n fab_rst_n}]

# Each reset pin is asynchronous and enters only the first stage of a reset
# synchronizer in each domain, so it gets a one-period bound and no hold check.
set_max_delay $crossing_bound -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# scan ports
set fabric_names {}
foreach cell $fabric_registers {
    dict set fabric_names [get_full_name $cell] 1
}
set scan_outside [dict create core_clk [port_reference core_clk] fab_clk [port_reference fab_clk]]

# A chain holds core or fabric flops only. Each scan port is timed against the
# clock of the flop that it reaches, and against the core clock until stitched.
foreach port [get_ports {scan_in[*] scan_out[*]}] {
    set clock core_clk
    if {[get_property $port direction] eq "input"} {
        set reached [get_fanout -from $port -endpoints_only -only_cells -flat]
    } else {
        set reached [get_fanin -to $port -startpoints_only -only_cells -flat]
    }
    foreach cell $reached {
        if {[dict exists $fabric_names [get_full_name $cell]]} {
            set clock fab_clk
        }
    }
    set outside [dict get $scan_outside $clock]
    set direction [get_property $port direction]
    set budget [expr {0.4 * [get_property [get_clocks $clock] period]}]
    if {$clock eq "core_clk"} {
        set budget [expr {$budget + [dict get $scan_penalty $direction]}]
    }
    if {$direction eq "input"} {
        set_input_delay {*}$outside -max $budget $port
        set_input_delay {*}$outside -min 0 $port
    } else {
        set_output_delay {*}$outside -max $budget $port
        set_output_delay {*}$outside -min 0 $port
    }
}
