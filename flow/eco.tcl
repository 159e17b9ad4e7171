source [file join [file dirname [info script]] setup.tcl]

load_stage 5_route
source $platform/setRC.tcl
set_propagated_clock [all_clocks]

# edits of one round come from the file named by ECO_EDITS
source $::env(ECO_EDITS)

# local reroute of the touched nets
global_route -start_incremental
detailed_placement
global_route -end_incremental
detailed_route
global_connect

save_stage 6_eco
