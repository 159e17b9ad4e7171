source [file join [file dirname [info script]] .. corners.tcl]

# mean register arrival inside one copy, counted from its clock pins
if {[llength $timing_corners] != 1} {
  error "one corner a session, not $timing_corners"
}
set ::clock_tree_built 1
read_db $::env(DATABASE)
read_spef $::env(SPEF)

# the port driver is left out, because at the tile the clock pin is driven by the tile's tree
set sdc_copy [file join $::env(WORK) [file tail $::env(SDC)]]
foreach source_file [glob [file dirname $::env(SDC)]/*.sdc] {
  set in [open $source_file]
  set out [open [file join $::env(WORK) [file tail $source_file]] w]
  foreach line [split [read $in] "\n"] {
    if {![regexp {^\s*set_driving_cell\s} $line]} {
      puts $out $line
    }
  }
  close $in
  close $out
}
read_sdc $sdc_copy
set_input_transition 20 [get_ports {core_clk fab_clk}]

set results [open $::env(RESULTS) w]
foreach clock {core_clk fab_clk} {
  puts $results [format "%s %s %.1f" $clock $timing_corners [mean_clock_arrival $clock]]
}
close $results
