source [file join [file dirname [info script]] setup.tcl]

load_stage 4_cts
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $global_route_adjustment
set_propagated_clock [all_clocks]

# global route
global_route -congestion_report_file $build/reports/congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup
detailed_placement
global_route

# detailed route
detailed_route -output_drc $build/reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer $max_routing_layer
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L}
global_connect
check_placement

save_stage 5_route
