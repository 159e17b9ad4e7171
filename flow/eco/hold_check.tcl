source [file join [file dirname [info script]] .. corners.tcl]

# endpoints under the hold goal, or under the setup guard band with DELAY=max, one mode and corner
# a session
set ::clock_tree_built 1
read_db $::env(DATABASE)
read_sdc $::env(SDC)
read_spef -corner $timing_corners $::env(SPEF)

set delay [expr {[info exists ::env(DELAY)] ? $::env(DELAY) : "min"}]
set results [open $::env(RESULTS) w]
foreach path [find_timing_paths -path_delay $delay -slack_max $::env(GOAL) -group_path_count 1000 -endpoint_path_count 1] {
  puts $results [format "%s\t%s\t%s\t%.2f" $::env(MODE) $timing_corners [get_full_name [get_property $path endpoint]] \
    [get_property $path slack]]
}
close $results
