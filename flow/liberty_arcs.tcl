read_liberty $::env(LIBERTY)
set cells [get_lib_cells */$::env(CELL)]
if {[llength $cells] != 1} {
  error "[llength $cells] cells named $::env(CELL)"
}
set cell [lindex $cells 0]
set out [open $::env(ARCS) w]
puts $out "library [[$cell liberty_library] name]"

# ports, with bus members one by one
set ports [$cell liberty_port_iterator]
while {[$ports has_next]} {
  set port [$ports next]
  set bits [list $port]
  if {[$port is_bus]} {
    set bits {}
    set members [$port member_iterator]
    while {[$members has_next]} {
      lappend bits [$members next]
    }
    $members finish
  }
  foreach bit $bits {
    puts $out "port [$bit name] [get_property $bit direction]"
  }
}
$ports finish

# Arcs of the clock tree have no related pin, which report_lib_cell crashes on, so the
# arcs are listed here from the cell.
foreach arc_set [$cell timing_arc_sets] {
  set from [$arc_set from]
  set from_name [expr {$from eq "NULL" ? "-" : [$from name]}]
  puts $out "arc $from_name [[$arc_set to] name] [string map {" " _} [$arc_set role]]"
}
puts $out "end"
close $out
