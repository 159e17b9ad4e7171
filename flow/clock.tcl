source [file join [file dirname [info script]] setup.tcl]

load_stage 3_place
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

# clock wires
set_wire_rc -clock -layer $clock_wire_layer

# SRAM clock pins
# The tree builder would give the SRAMs a macro tree of their own, clocked well ahead
# of the flops, so their clock pins leave the net before the tree is built and join the
# register tree afterwards at a buffer output about 60 ps ahead of the mean flop arrival.
set block [ord::get_db_block]
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set iterm [$inst findITerm clk]
  lappend sram_clock_pins $iterm [$iterm getNet]
  $iterm disconnect
}

clock_tree_synthesis -sink_clustering_enable -balance_levels
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

set flop_arrivals {}
foreach pin [get_pins -filter "is_register_clock==true" -of_objects [all_registers -clock core_clk -cells]] {
  lappend flop_arrivals [get_property $pin arrival_max_rise]
}
set target [expr {[tcl::mathop::+ {*}$flop_arrivals] / [llength $flop_arrivals] - $sram_clock_advance}]
foreach {iterm root} $sram_clock_pins {
  set best ""
  set best_error 1e30
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set arrival [get_property [get_pins [$driver getName "/"]] arrival_max_rise]
    set error [expr {abs($arrival - $target)}]
    if {$error < $best_error} {
      set best $net
      set best_error $error
    }
  }
  $iterm connect [expr {$best eq "" ? $root : $best}]
}

# repair with the tree in place
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold
detailed_placement
check_placement -verbose

save_stage 4_cts
set report_stage cts
source [file join [file dirname [info script]] report_timing.tcl]
