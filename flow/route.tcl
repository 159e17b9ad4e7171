source [file join [file dirname [info script]] corners.tcl]

set ::clock_tree_built 1
load_stage 4_cts
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
set reports $build/reports
file mkdir $reports

# global route
# Overflow stops the stage here, before the long detailed route, with the map in the report.
set_global_routing_layer_adjustment $signal_layers $global_route_adjustment
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/route_congestion.rpt

# repair on global routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin -skip_last_gasp
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use $hold_cells
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_repaired.rpt

# antennas
set antenna_count [check_antennas -report_file $reports/route_antennas_global.rpt]

# fill, before detailed routing so that decap never lands beside finished wires
filler_placement $fill_cells
global_connect
check_placement

# detailed route
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $bottom_routing_layer \
  -top_routing_layer $max_routing_layer -droute_time_limit $route_time_limit
set final_antennas [check_antennas -report_file $reports/route_antennas.rpt]
global_connect

save_stage 5_route

# timing on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_route.spef
foreach timing_corner $timing_corners {
  read_spef -corner $timing_corner $build/5_route.spef
}
set report_stage route
source [file join [file dirname [info script]] report_timing.tcl]
set summary [open $reports/route_summary.txt a]
foreach timing_corner $timing_corners {
  set worst 1e30
  foreach path [find_timing_paths -path_delay min -corner $timing_corner -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  puts $summary [format "hold_slack_%s_ps %.1f" $timing_corner $worst]
  report_checks -path_delay min -corner $timing_corner -group_path_count 10 \
    -format full_clock_expanded -digits 1 > $reports/route_hold_$timing_corner.rpt
}
puts $summary "antennas_global_route $antenna_count"
puts $summary "antennas $final_antennas"
close $summary
