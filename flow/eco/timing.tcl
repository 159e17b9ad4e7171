source [file join [file dirname [info script]] .. corners.tcl]

set ::clock_tree_built 1
read_db $::env(DATABASE)
read_sdc $::env(SDC)
read_spef -corner ss $::env(SPEF)

# the pins asked for, or every cell output when no list is given
set chosen {}
set missing 0
if {[info exists ::env(PINS)]} {
  set requests [open $::env(PINS)]
  foreach line [split [read $requests] \n] {
    set name [string trim $line]
    if {$name eq ""} { continue }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      puts "timing: no pin $name"
      incr missing
      continue
    }
    lappend chosen $name $pin
  }
  close $requests
} else {
  foreach pin [get_pins -hierarchical * -filter "direction == output"] {
    lappend chosen [get_full_name $pin] $pin
  }
}
if {$missing} {
  error "$missing pins not found"
}
if {![llength $chosen]} {
  error "no pins to time"
}

# latest arrival, required time, setup slack and slew at each pin at SS, the load of its net, and
# the arrival and slew of either edge
set results [open $::env(RESULTS).new w]
puts $results "pin\tarrival_ps\trequired_ps\tslack_ps\tslew_ps\tload_ff\tarrival_rise_ps\tarrival_fall_ps\tslew_rise_ps\tslew_fall_ps"
foreach {name pin} $chosen {
  set figures {}
  foreach property {arrival_max required_max slack_max slew_max} {
    lappend figures [get_property $pin $property]
  }
  set net [$pin net]
  lappend figures [expr {$net eq "NULL" ? "NA" : [get_property $net capacitance]}]
  foreach property {arrival_max_rise arrival_max_fall slew_max_rise slew_max_fall} {
    lappend figures [get_property $pin $property]
  }
  puts $results "$name\t[join $figures \t]"
}
close $results
file rename -force $::env(RESULTS).new $::env(RESULTS)
puts "timing: [expr {[llength $chosen] / 2}] pins"
