source [file join [file dirname [info script]] .. corners.tcl]

if {[llength $timing_corners] != 1} {
  error "one corner a session, not $timing_corners"
}

# the block alone, from its signed-off netlist and extraction
read_verilog $::env(BLOCK_NETLIST)
link_design fluorite_mpe
read_spef $::env(BLOCK_SPEF)
if {[info exists ::env(STA_HOOK)] && $::env(STA_HOOK) ne ""} {
  source $::env(STA_HOOK)
}
# Each clock's port budgets count from the register that sign-off's own session found, read
# from the constraints as sign-off applied them.
set found [open $::env(SIGNOFF_SDC)]
while {[gets $found line] >= 0} {
  if {[regexp {\-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{(\S+)\}\]} $line -> clock pin]
      && ![info exists ::port_reference_pin($clock)]} {
    set ::port_reference_pin($clock) $pin
  }
}
close $found
foreach clock {core_clk fab_clk} {
  if {![info exists ::port_reference_pin($clock)]} {
    error "no reference register of $clock in $::env(SIGNOFF_SDC)"
  }
}
set ::clock_tree_built 1
read_sdc $::env(SDC)

set results [open $::env(RESULTS).new w]
puts $results "session\tblock\t$timing_corners\t$::env(SDC)"
foreach clock {core_clk fab_clk} {
  puts $results "reference\t$clock\t$::port_reference_pin($clock)"
}
foreach port [concat [all_inputs] [all_outputs]] {
  set slack [get_property $port slack_max]
  if {$slack eq "" || abs($slack) > 1e20} {
    set slack none
  } else {
    set slack [format %.1f $slack]
  }
  puts $results "port\t[get_full_name $port]\t$slack"
}
puts $results "end"
close $results
file rename -force $::env(RESULTS).new $::env(RESULTS)
