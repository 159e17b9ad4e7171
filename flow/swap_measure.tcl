source [file join [file dirname [info script]] corners.tcl]

set ::clock_tree_built 1
read_db $::env(DATABASE)

# The parasitics come first, as in sign-off, so that the port budgets count from the mean clock
# arrival of the routed tree rather than of the bare netlist.
read_spef $::env(SPEF)
read_sdc $::env(SDC)

set results [open $::env(RESULTS).new w]
puts $results "layout\t$::env(DATABASE)"
puts $results "corner\t$timing_corners"
puts $results "sdc\t$::env(SDC)"

# leakage by flavour and class
set block [ord::get_db_block]
set scene [sta::cmd_scene]
set leakage [dict create]
proc add_leakage {key watts} {
  global leakage
  set figures {0 0.0}
  if {[dict exists $leakage $key]} {
    set figures [dict get $leakage $key]
  }
  lassign $figures count sum
  dict set leakage $key [list [incr count] [expr {$sum + $watts}]]
}
set physical 0
set unjudged {}
foreach db_inst [$block getInsts] {
  set master [[$db_inst getMaster] getName]
  set inst [sta::db_to_sta_inst $db_inst]
  set name [get_full_name $inst]
  if {[$inst liberty_cell] eq "NULL"} {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
      incr physical
    } else {
      lappend unjudged "$name ($master, no Liberty model)"
    }
    continue
  }
  set watts [lindex [sta::instance_power $inst $scene] 2]
  if {[$db_inst isBlock]} {
    add_leakage "SRAM macro" $watts
    continue
  }
  if {![regexp {_ASAP7_75t_(L|SL|R)$} $master -> tag]} {
    lappend unjudged "$name ($master, no Vt flavour)"
    continue
  }
  set flavor [dict get {L LVT SL SLVT R RVT} $tag]

  # An instance that drives a clock net belongs to the tree, clock gates included.
  set class logic
  foreach iterm [$db_inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      set class clock
      break
    }
  }
  if {$class eq "logic" && [get_property $inst is_sequential]} {
    set class flop
  }
  add_leakage "$flavor $class" $watts
}
dict for {key figures} $leakage {
  puts $results "leakage\t[join $key \t]\t[join $figures \t]"
}
puts $results "physical\t$physical"
foreach line $unjudged {
  puts $results "unjudged\t$line"
}

# interpolator loop, into and out of its register
set loop_registers [get_cells -quiet -filter "is_sequential==true" $interp_loop_register*]
if {[llength $loop_registers] == 0} {
  error "no register matches $interp_loop_register"
}
set loop_slack 1e30
foreach path [concat [find_timing_paths -path_delay max -to $loop_registers] \
                [find_timing_paths -path_delay max -from $loop_registers]] {
  set loop_slack [expr {min($loop_slack, [get_property $path slack])}]
}
puts $results "loop\t$loop_slack\t[llength $loop_registers]"

# setup and hold slack of every endpoint
foreach pin [sta::endpoints] {
  puts $results "endpoint\t[get_full_name $pin]\t[get_property $pin slack_max]\t[get_property $pin slack_min]"
}

puts $results "end"
close $results
file rename -force $::env(RESULTS).new $::env(RESULTS)
