source [file join [file dirname [info script]] .. corners.tcl]

if {[llength $timing_corners] != 1} {
  error "one corner a session, not $timing_corners"
}

# tile netlist with the copies as timing models
foreach {variable what} {TILE_NETLIST "tile netlist" BLOCK_LEF "block abstract" BLOCK_LIB "block timing model"} {
  if {![file isfile $::env($variable)]} {
    error "no $what at '$::env($variable)'"
  }
}
read_lef $::env(BLOCK_LEF)
read_liberty $::env(BLOCK_LIB)
read_verilog $::env(TILE_NETLIST)
link_design fluorite_mpe_quad

if {$::env(TILE_SPEF) ne ""} {
  if {![file isfile $::env(TILE_SPEF)]} {
    error "no tile parasitics at '$::env(TILE_SPEF)'"
  }
  read_spef $::env(TILE_SPEF)
}

set ::env(SIGNOFF_CORNER) [string toupper $timing_corners]
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(SDC)

set results [open $::env(RESULTS).new w]
puts $results "corner\t$timing_corners"
puts $results "tile_spef\t[expr {$::env(TILE_SPEF) eq "" ? "none" : $::env(TILE_SPEF)}]"

# rising arrival at each copy's clock pins, "none" where the clock does not reach
foreach clock {core_clk fab_clk} {
  set propagated [get_property [get_clocks $clock] is_propagated]
  foreach copy {0 1 2 3} {
    set pin [get_pins -quiet u_mpe$copy/$clock]
    set early none
    set late none
    if {$propagated && [llength $pin] == 1} {
      set early [get_property $pin arrival_min_rise]
      set late [get_property $pin arrival_max_rise]
      if {![string is double -strict $early] || abs($early) > 1e6} {
        set early none
      }
      if {![string is double -strict $late] || abs($late) > 1e6} {
        set late none
      }
    }
    puts $results "arrival\t$clock\tu_mpe$copy/$clock\t$early\t$late"
  }
}
puts $results "end"
close $results
file rename -force $::env(RESULTS).new $::env(RESULTS)
