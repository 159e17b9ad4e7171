source [file join [file dirname [info script]] .. corners.tcl]

if {[llength $timing_corners] != 1} {
  error "one corner a session, not $timing_corners"
}
foreach {variable what} {BLOCK_NETLIST "block netlist" BLOCK_SPEF "block parasitics" SDC "block constraints"} {
  if {![file isfile $::env($variable)]} {
    error "no $what at '$::env($variable)'"
  }
}

# the block alone, from its final netlist and extraction
read_verilog $::env(BLOCK_NETLIST)
link_design fluorite_mpe
read_spef $::env(BLOCK_SPEF)

# The block's port driver is left out on a copy of its constraints. At the tile a leaf buffer
# of the tile's tree drives the clock pin, and the tile's arrival at that pin already holds
# its delay into the pin's load, so only the slew at the pin is set here.
set work $::env(WORK)
file mkdir $work
foreach source_file [glob [file dirname $::env(SDC)]/*.sdc] {
  set in [open $source_file]
  set out [open [file join $work [file tail $source_file]] w]
  foreach line [split [read $in] "\n"] {
    if {![regexp {^\s*set_driving_cell\s} $line]} {
      puts $out $line
    }
  }
  close $in
  close $out
}
set ::env(SIGNOFF_CORNER) [string toupper $timing_corners]
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc [file join $work [file tail $::env(SDC)]]
set_input_transition $::env(PIN_SLEW) [get_ports {core_clk fab_clk}]

# mean register arrival of each clock, by the helper that sign-off's sessions source, which
# leaves the SRAMs and clock gates out
set results [open $::env(RESULTS).new w]
puts $results "corner\t[string toupper $timing_corners]"
puts $results "pin_slew\t$::env(PIN_SLEW)"
foreach clock {core_clk fab_clk} {
  puts $results [format "arrival\t%s\t%.1f" $clock [mean_clock_arrival $clock]]
}
puts $results "end"
close $results
file rename -force $::env(RESULTS).new $::env(RESULTS)
