source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
load_stage 3_place
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $build/reports
file mkdir $reports

# The clock wires keep twice the spacing, so that neighbours couple alike onto the mirrored
# halves of each tree.
create_ndr -name clock_spacing -spacing *2
assign_ndr -ndr clock_spacing -all_clocks

# global route
set_global_routing_layer_adjustment $signal_layers $global_route_adjustment
global_route -congestion_report_file $reports/route_congestion.rpt

# repair on global routes
estimate_parasitics -global_routing
global_route -start_incremental
set_dont_use $setup_dont_use
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_size_down
unset_dont_use $setup_dont_use
set_dont_use $dont_use
# Hold repair also pads endpoints that meet the margin narrowly, by the router's own allowance
# for coupling, so it runs only where a check is under the margin.
if {[worst_slack -min] < $hold_margin} {
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $hold_margin
  set_dont_use $hold_cells
}
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_repaired.rpt

# fill, then detailed route
filler_placement $fill_cells
global_connect
check_placement
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer $max_routing_layer
global_connect

save_stage 5_route

# timing on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_route.spef
foreach timing_corner $timing_corners {
  read_spef -corner $timing_corner $build/5_route.spef
}
report_checks -path_delay max -group_path_count 5 -digits 1 -format full_clock_expanded > $reports/route_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 -format full_clock_expanded > $reports/route_hold.rpt
set summary [open $reports/route_summary.txt w]
puts $summary [format "worst_setup_ps %.1f" [worst_slack -max]]
puts $summary [format "worst_hold_ps %.1f" [worst_slack -min]]
close $summary
