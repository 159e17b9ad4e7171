source [file join [file dirname [info script]] corners.tcl]

set ::clock_tree_built 1
load_stage 6_vt
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach timing_corner $timing_corners {
  read_spef -corner $timing_corner $build/5_route.spef
}
set reports $build/reports
file mkdir $reports
set block [ord::get_db_block]

# One round puts a delay cell in front of each endpoint short of the hold target that has
# setup to spare, and routes the changed nets again. Rerouting moves neighbouring wires, so a
# few endpoints can fall under the target and a further round takes them.
proc hold_round {round} {
  global block eco_hold_target eco_setup_floor eco_hold_cell fill_cells reports
  global bottom_routing_layer max_routing_layer route_time_limit

  set targets {}
  set skipped 0
  foreach path [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
                  -slack_max $eco_hold_target] {
    set pin [get_property $path endpoint]
    if {[get_property $pin slack_max] < $eco_setup_floor} {
      incr skipped
      continue
    }
    lappend targets $pin
  }
  puts "eco round $round: [llength $targets] endpoints under $eco_hold_target ps of hold,\
    $skipped left for want of setup slack"
  if {[llength $targets] == 0} {
    return 0
  }

  # Fill and decap come out by master name, since they are not all filler class. The routed
  # cells are locked so that only the new buffers move in legalization. The Vt swap left RVT
  # cells, and the filler placer wants fill of a gap's own flavour.
  set fill [concat $fill_cells [string map {_L _R} [lsearch -all -inline $fill_cells *_L]]]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fill} {
      odb::dbInst_destroy $inst
    }
  }
  set routed_insts {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend routed_insts $inst
    }
  }

  set touched {}
  set index 0
  foreach pin $targets {
    lappend touched [get_full_name [get_net -of_objects $pin]]
    insert_buffer -buffer_cell $eco_hold_cell -load_pins $pin \
      -buffer_name eco_hold_${round}_$index -net_name eco_hold_net_${round}_$index
    incr index
  }
  detailed_placement
  foreach inst $routed_insts {
    $inst setPlacementStatus PLACED
  }
  filler_placement $fill
  global_connect
  check_placement

  global_route -start_incremental
  foreach name [lsort -unique $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file $reports/eco_congestion_$round.rpt
  detailed_route -output_drc $reports/eco_drc_$round.rpt -bottom_routing_layer $bottom_routing_layer \
    -top_routing_layer $max_routing_layer -droute_time_limit $route_time_limit
  global_connect
  return [llength $targets]
}

proc extract_corners {} {
  global build platform timing_corners
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/7_eco.spef
  foreach timing_corner $timing_corners {
    read_spef -corner $timing_corner $build/7_eco.spef
  }
}

set buffers 0
for {set round 1} {$round <= $eco_rounds} {incr round} {
  set added [hold_round $round]
  if {$added == 0} {
    break
  }
  incr buffers $added
  extract_corners
}
set final_antennas [check_antennas -report_file $reports/eco_antennas.rpt]

save_stage 7_eco

# timing on extracted wires
extract_corners
set report_stage eco
source [file join [file dirname [info script]] report_timing.tcl]
set summary [open $reports/eco_summary.txt a]
puts $summary "hold_buffers $buffers"
foreach timing_corner $timing_corners {
  set worst 1e30
  foreach path [find_timing_paths -path_delay min -corner $timing_corner -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  puts $summary [format "hold_slack_%s_ps %.1f" $timing_corner $worst]
  report_checks -path_delay min -corner $timing_corner -group_path_count 10 \
    -format full_clock_expanded -digits 1 > $reports/eco_hold_$timing_corner.rpt
}
puts $summary "antennas $final_antennas"
close $summary
