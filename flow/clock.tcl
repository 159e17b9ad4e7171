source [file join [file dirname [info script]] corners.tcl]

load_stage 3_place
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# SRAM clock pins
# The tree builder would put the SRAMs on a macro tree of their own, far ahead of the
# flops, so their clock pins leave the net here and join the register tree below.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set iterm [$inst findITerm clk]
  lappend sram_clock_pins $iterm [$iterm getNet]
  $iterm disconnect
}

# trees
clock_tree_synthesis -max_skew $clock_max_skew
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

# SRAMs onto the register tree
# Each SRAM gets a clock buffer of its own beside its pin, fed from the ungated tree net
# whose arrival suits the target best, with distance to the pin priced in. The buffer
# keeps the 25 fF pin off the tree, and gated nets and leaf nets are never taken. A tree net
# feeds three SRAMs at most, since the arrivals are read before any buffer loads them.
set core_flop_pins [get_pins -filter "is_register_clock==true" -of_objects [all_registers -clock core_clk -cells]]
set arrivals {}
foreach pin $core_flop_pins {
  lappend arrivals [get_property $pin arrival_max_rise]
}
set flop_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set target [expr {$flop_mean - $sram_clock_advance - $sram_clock_buffer_delay}]
set dbu [$block getDbUnitsPerMicron]

set tree_drivers {}
set frontier [list [[$block findBTerm core_clk] getNet]]
while {[llength $frontier] > 0} {
  set frontier [lassign $frontier net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm Y]
    set arrival [get_property [get_pins [$output getName "/"]] arrival_max_rise]
    lappend frontier [$output getNet]

    # leaf nets carry registers, which an added load would make late
    set trunk 0
    foreach load [[$output getNet] getITerms] {
      if {[$load isInputSignal] && [string match BUF* [[[$load getInst] getMaster] getName]]} {
        set trunk 1
      }
    }
    if {$trunk} {
      lappend tree_drivers [$output getNet] $output $arrival
    }
  }
}

set buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
set index 0
set taken [dict create]
foreach {iterm root} $sram_clock_pins {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best $root
  set best_cost 1e30
  foreach {net driver arrival} $tree_drivers {
    if {[dict exists $taken [$net getName]] && [dict get $taken [$net getName]] >= $sram_clock_per_net} continue
    lassign [$driver getAvgXY] found x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    set cost [expr {abs($arrival - $target) + $sram_clock_cost_per_um * $distance}]
    if {$cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  dict incr taken [$best getName]
  set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$index]
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  set sram_box [[$iterm getInst] getBBox]
  if {$pin_x > ([$sram_box xMin] + [$sram_box xMax]) / 2} {
    set x [expr {$pin_x + $dbu}]
  } else {
    set x [expr {$pin_x - $dbu - [$buffer_master getWidth]}]
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  incr index
}
global_connect
detailed_placement
estimate_parasitics -placement

# repair with propagated clocks
# The last step of setup repair may change the tree itself, which moves the SRAMs' early clock
# and the port registers' arrival, so it is left out here and after routing.
repair_timing -setup -setup_margin $cts_setup_margin -skip_last_gasp
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
# The delay cells are barred from synthesis with the rest of the small cells, and
# freed here because they pad hold at the SRAM inputs in the least area.
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use $hold_cells
detailed_placement
check_placement -verbose

# hold buffers by the pins they serve
set hold_report [open $reports/cts_hold_buffers.txt w]
set at_sram 0
set elsewhere {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} continue
  set sinks {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend sinks [$load getInst]
      }
    }
  }
  set place elsewhere
  foreach sink $sinks {
    if {[[$sink getMaster] getName] eq $sram_master} {
      set place sram
    }
  }
  lassign [$inst getLocation] x y
  puts $hold_report [format "%s %s %s %.2f %.2f" [$inst getName] [[$inst getMaster] getName] \
    $place [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  if {$place eq "sram"} {
    incr at_sram
  } else {
    dict incr elsewhere [lindex [split [[lindex $sinks 0] getName] .] 0]
  }
}
close $hold_report

save_stage 4_cts
set report_stage cts
source [file join [file dirname [info script]] report_timing.tcl]

# hold at each corner
set summary [open $reports/cts_summary.txt a]
foreach timing_corner $timing_corners {
  set worst 1e30
  foreach path [find_timing_paths -path_delay min -corner $timing_corner -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  puts $summary [format "hold_slack_%s_ps %.1f" $timing_corner $worst]
  report_checks -path_delay min -corner $timing_corner -group_path_count 10 \
    -format full_clock_expanded -digits 1 > $reports/cts_hold_$timing_corner.rpt
}
puts $summary [format "sram_flop_mean_target_ps %.1f" $target]
puts $summary "hold_buffers_at_sram $at_sram"
puts $summary "hold_buffers_elsewhere [tcl::mathop::+ 0 {*}[dict values $elsewhere]] $elsewhere"
close $summary
