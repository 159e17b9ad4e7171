source [file join [file dirname [info script]] .. corners.tcl]

# setup and hold at the patched pins, and the slew and load of each patch net, one mode and
# corner a session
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

# the worst slew over each net's pins, the pin where it is found, and the net's load
if {[info exists ::env(NETS)]} {
  set results [open $::env(NET_RESULTS) w]
  foreach name [split [string trim [read [open $::env(NETS)]]] "\n"] {
    set net [get_nets -quiet $name]
    if {$net eq ""} {
      error "links: no net $name"
    }
    set worst 0.0
    set where ""
    foreach pin [get_pins -quiet -of_objects $net] {
      set slew [get_property $pin slew_max]
      if {$slew ne "" && $slew > $worst} {
        set worst $slew
        set where [get_full_name $pin]
      }
    }
    if {$where eq ""} {
      error "links: no slew on net $name"
    }
    puts $results [format "%s\t%s\t%s\t%s\t%s\t%s" $::env(MODE) $timing_corners $name $worst $where \
      [get_property $net capacitance]]
  }
  close $results
}
