source [file join [file dirname [info script]] .. corners.tcl]

# setup and hold at the patched pins, one mode and corner a session
set ::clock_tree_built 1
read_db $::env(DATABASE)
read_sdc $::env(SDC)
read_spef -corner $timing_corners $::env(SPEF)

set results [open $::env(RESULTS) w]
foreach name [split [string trim [read [open $::env(PINS)]]] "\n"] {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    error "links: no pin $name"
  }
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  puts $results [format "%s\t%s\t%s\t%s\t%s" $::env(MODE) $timing_corners $name $setup $hold]
}
close $results
