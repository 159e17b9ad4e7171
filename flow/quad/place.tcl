source [file join [file dirname [info script]] setup.tcl]

load_stage 2_floorplan
source $platform/setRC.tcl
set_dont_use $dont_use
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc to_dbu {microns} { return [expr {round($microns * $::dbu)}] }
set reports $build/reports
file mkdir $reports

set copy_pitch [expr {$block_width + $channel_width}]
set copy_x [lmap inst $copies {expr {[lindex [[$block findInst $inst] getLocation] 0] / double($dbu)}}]
set block_top [expr {$south_margin + $block_height}]

# port buffers
# Every signal port gets a buffer. The clock ports drive their trees directly.
set_dont_use $dont_use
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# clock trees
# Each clock is a tree of three levels from its port to the four macro pins, mirrored about
# the middle of the row. Every buffer below the port drives one wire to one place, so that
# each pin sees the same buffers and the same wire lengths. The core clock pins lie on the
# copies' west edges inside the trace band, where the channels between copies have no rows,
# so its leaf buffers stand in the channel above the band.
proc tree_buffer {name point input} {
  global block clock_buffer
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] ${name}_buffer]
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $block $name]
  [$inst findITerm Y] connect $net
  $inst setLocation [to_dbu [lindex $point 0]] [to_dbu [lindex $point 1]]
  $inst setPlacementStatus PLACED
  $inst setSourceType TIMING
  return $net
}

proc build_tree {clock leaf_points trunk_y} {
  global block copies buffer_width
  set leaf_x [lmap point $leaf_points {lindex $point 0}]
  set branch_x [list [expr {([lindex $leaf_x 0] + [lindex $leaf_x 1]) / 2}] \
    [expr {([lindex $leaf_x 2] + [lindex $leaf_x 3]) / 2}]]
  set root_x [expr {([lindex $branch_x 0] + [lindex $branch_x 1]) / 2}]
  set port_net [$block findNet $clock]
  foreach side {0 1} {
    set sign [expr {$side ? 1 : -1}]
    set root_net [tree_buffer ${clock}_root$side [list [expr {$root_x + ($side - 1) * $buffer_width}] $trunk_y] $port_net]
    foreach copy [list [expr {2 * $side}] [expr {2 * $side + 1}]] {
      set offset [expr {$copy % 2 ? 0 : -$buffer_width}]
      set branch_net [tree_buffer ${clock}_branch$copy [list [expr {[lindex $branch_x $side] + $offset}] $trunk_y] $root_net]
      set leaf_net [tree_buffer ${clock}_leaf$copy [lindex $leaf_points $copy] $branch_net]
      set pin [[$block findInst [lindex $copies $copy]] findITerm $clock]
      $pin disconnect
      $pin connect $leaf_net
    }
  }
}

set band_top [expr {$south_margin + [lindex $trace_band 1] + $trace_band_keep_out}]
set trunk_y [expr {$block_top + $block_halo}]
set buffer_width [expr {[[[ord::get_db] findMaster $clock_buffer] getWidth] / double($dbu)}]
set core_leaves [lmap x $copy_x {list [expr {$x - $block_halo - $buffer_width - 1.0}] [expr {$band_top + 2 * $row_height}]}]
set fab_box [[lindex [[[[ord::get_db] findMaster $block_design] findMTerm fab_clk] getMPins] 0] getBBox]
set fab_offset [expr {([$fab_box xMin] + [$fab_box xMax]) / 2.0 / $dbu}]
set fab_leaves [lmap x $copy_x {list [expr {$x + $fab_offset - $buffer_width / 2}] [expr {$trunk_y + 2 * $row_height}]}]
build_tree core_clk $core_leaves $trunk_y
build_tree fab_clk $fab_leaves [expr {$trunk_y + 4 * $row_height}]
global_connect

# The tree buffers are legalized where they were put, and then held there.
detailed_placement
foreach inst [$block getInsts] {
  if {[regexp {^(core|fab)_clk_(root|branch|leaf)} [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# placement of the port buffers, with the copies and the trees in place
global_placement -skip_io -density 0.5
detailed_placement
check_placement -verbose

# clocks propagated through the trees, and the budgets counted from the copies' clock pins
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
set_dont_use $setup_dont_use
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_size_down
unset_dont_use $setup_dont_use
set_dont_use $dont_use
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement -verbose

# ifm_ready has the least setup margin of the tile's outputs once the flat run counts three
# copies' budgets from a register in the fourth, so its port is driven by one strong buffer
# next to the copy's pin, and repair leaves that path alone afterwards.
foreach copy {0 1 2 3} {
  set pin [[$block findInst u_mpe$copy] findITerm ifm_ready]
  set first [lindex [lmap iterm [[$pin getNet] getITerms] {
    expr {[$iterm getInst] eq [$pin getInst] ? [continue] : [$iterm getInst]}}] 0]
  set extra {}
  set driver $first
  while {[set port_net [[$driver findITerm Y] getNet]] ne "NULL" && [llength [$port_net getBTerms]] == 0} {
    set next [lindex [lmap iterm [$port_net getITerms] {expr {[$iterm getInst] eq $driver ? [continue] : [$iterm getInst]}}] 0]
    lappend extra [$next getName]
    set driver $next
  }
  if {[llength $extra]} {
    remove_buffers {*}$extra
  }
  replace_cell [get_cells [$first getName]] $port_strong_buffer
  $first setDoNotTouch 1
  foreach iterm [$first getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
}
detailed_placement
check_placement -verbose

save_stage 3_1_place

# reports
report_checks -path_delay max -group_path_count 5 -digits 1 > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/place_hold.rpt
set summary [open $reports/place_summary.txt w]
puts $summary [format "worst_setup_ps %.1f" [worst_slack -max]]
puts $summary [format "worst_hold_ps %.1f" [worst_slack -min]]
puts $summary "cells [llength [get_cells *]]"
close $summary
