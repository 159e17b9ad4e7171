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

source /opt/signoff/sdc.tcl

# Every register of the tile is inside a copy, so a port budget counts from the copies' mean
# register arrival: the arrival at the copy's clock pin plus the copy's own mean arrival behind
# that pin, which the block's final layout gives at each corner ("Fluorite-MPE plan", section
# Four-instance tile). make quad-arrival measures the second into block_arrival, and the tile's
# own checks fail where the committed file no longer matches the block. With one corner loaded
# the offset is that corner's. With several, maximum delays take the slow offset, minimum input
# delays the slow one too and minimum output delays the fast one, which is exact where each hold
# binds at the tile's ports; the flow repairs hold at the fast corner again in a session of that
# corner alone. The fast offset for every minimum delay had given the slow corner inputs 84 ps
# too early, and hold repair padded them for it.
source [file join [file dirname [info script]] fluorite_mpe_quad_arrival.sdc]
set arrival_corners {max SS input SS output FF}
if {[info exists ::env(SIGNOFF_CORNER)]} {
    set arrival_corners {}
    foreach key {max input output} {
        lappend arrival_corners $key $::env(SIGNOFF_CORNER)
    }
}

# A flat session sees the copies' registers, and counts from their mean arrival as the block
# does. The register nearest the mean is found once for each clock, since measuring every
# register of the row again at each of some 150 budgets takes minutes.
set flat [expr {[info exists ::flat_timing] && $::flat_timing}]
set mean_reference [dict create]
if {$flat} {
    foreach clock {core_clk fab_clk} {
        dict set mean_reference $clock [at_mean_arrival $clock]
    }
}

proc port_budget {clock copy direction budget ports} {
    global block_arrival arrival_corners flat mean_reference
    if {$flat} {
        set outside [dict get $mean_reference $clock]
        set late $budget
        set early 0
    } else {
        set outside [list -clock $clock]
        if {[info exists ::clock_tree_built] && $::clock_tree_built} {
            lappend outside -reference_pin [get_pins u_mpe$copy/$clock]
        }
        set late_arrival [dict get $block_arrival $clock [dict get $arrival_corners max]]
        set early_arrival [dict get $block_arrival $clock [dict get $arrival_corners $direction]]
        if {$direction eq "input"} {
            set late [expr {$budget + $late_arrival}]
            set early $early_arrival
        } else {
            set late [expr {$budget - $late_arrival}]
            set early [expr {-$early_arrival}]
        }
    }
    if {$direction eq "input"} {
        set_input_delay {*}$outside -max $late $ports
        set_input_delay {*}$outside -min $early $ports
    } else {
        set_output_delay {*}$outside -max $late $ports
        set_output_delay {*}$outside -min $early $ports
    }
}

# reset pins
set reset_ports [get_ports {core_rst_n fab_rst_n}]

# Each reset pin is asynchronous and enters only the first stage of a reset synchronizer in
# each domain of every copy, so it keeps the block's bound of one functional core period
# and no hold check.
set_max_delay $core_period -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# scan ports
# Chain 15 of every copy holds the fabric flops and the others the core flops, as the
# block's chain list gives them. A port is timed against the clock of its chain.
foreach copy {0 1 2 3} {
    for {set chain 0} {$chain < 16} {incr chain} {
        set clock [expr {$chain == 15 ? "fab_clk" : "core_clk"}]
        set budget [expr {0.4 * [get_property [get_clocks $clock] period]}]
        set bit [expr {16 * $copy + $chain}]
        port_budget $clock $copy input $budget [get_ports "scan_in\[$bit\]"]
        port_budget $clock $copy output $budget [get_ports "scan_out\[$bit\]"]
    }
}

# the copies' own exceptions, which only a flat session sees the paths of
if {$flat} {
    set core_registers [all_registers -clock core_clk]
    set fabric_registers [all_registers -clock fab_clk]

    # The packet FIFOs inside every copy cross between the clocks under a one-period bound
    # without hold, as the block constrains them.
    set_max_delay $core_period -ignore_clock_latency -from $fabric_registers -to $core_registers
    set_false_path -hold -from $fabric_registers -to $core_registers
    set_max_delay $core_period -ignore_clock_latency -from $core_registers -to $fabric_registers
    set_false_path -hold -from $core_registers -to $fabric_registers

    # The SRAM Liberty is one typical view for every corner, so its delays carry 10% each way.
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]
}
