source [file join [file dirname [info script]] corners.tcl]

# endpoints near the limit, one corner a session, on the sign-off extraction
set ::clock_tree_built 1
set stage $::env(STAGE)
set check $::env(CHECK)
set window $::env(WINDOW)
set report $::env(REPORT)
load_stage $stage
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]

set side [dict get {setup max hold min} $check]
set paths [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max $window -sort_by_slack]

# classes by unit and by endpoint pin
proc unit_of {name} {
  if {[regexp {^(gen_lane\[\d+\])} $name -> lane]} {
    return lanes
  }
  if {[regexp {^(u_[a-z_]+)} $name -> unit]} {
    return $unit
  }
  return top
}

set out [open $report w]
set counts [dict create]
foreach path $paths {
  set end [get_property $path endpoint]
  set start [get_property $path startpoint]
  set end_name [get_full_name $end]
  set pin [lindex [split $end_name /] end]
  set class "[unit_of $end_name] $pin"
  dict incr counts $class
  puts $out [format "%8.1f  %-60s  from %s" [get_property $path slack] $end_name [get_full_name $start]]
}
close $out

set summary [open $report.summary w]
puts $summary "$check within $window ps at $timing_corners: [llength $paths] endpoints"
foreach class [lsort [dict keys $counts]] {
  puts $summary [format "  %-30s %d" $class [dict get $counts $class]]
}
close $summary
