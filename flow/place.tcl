source [file join [file dirname [info script]] setup.tcl]

load_stage 2_floorplan
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $global_route_adjustment
set_dont_use $dont_use

# first placement, for the chain order
remove_buffers
global_placement -density $place_density
source [file join [file dirname [info script]] scan_stitch.tcl]
# The scan ports take the clock of the chain that they reach, so the constraints are
# read again once the chains exist.
read_sdc $::env(SDC)

# placement for timing, ideal clocks
buffer_ports -inputs -outputs
global_placement -incremental -timing_driven -density $place_density
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100
detailed_placement
improve_placement
check_placement -verbose
estimate_parasitics -placement

save_stage 3_place
source [file join [file dirname [info script]] report_timing.tcl]
