source [file join [file dirname [info script]] setup.tcl]

# one corner alone, with that corner's offsets behind the copies' clock pins
if {[llength $timing_corners] != 1} {
  error "hold_by_port.tcl times one corner, not $timing_corners"
}
set ::env(SIGNOFF_CORNER) [string toupper $timing_corners]
set ::clock_tree_built 1
read_db $::env(DATABASE)
read_sdc $::env(SDC)
source $platform/setRC.tcl

if {[info exists ::env(SPEF)]} {
  read_spef -corner $timing_corners $::env(SPEF)
} else {
  estimate_parasitics -placement
}

set results [open $::env(RESULTS) w]
puts $results "port\tdirection\thold_ps\tsetup_ps"
foreach port [get_ports *] {
  set direction [get_property $port direction]
  if {$direction ni {input output}} {
    continue
  }
  puts $results [format "%s\t%s\t%s\t%s" [get_full_name $port] $direction \
    [get_property $port slack_min] [get_property $port slack_max]]
}
close $results
puts "ports timed: [llength [get_ports *]], worst hold [format %.1f [worst_slack -min]] ps"
