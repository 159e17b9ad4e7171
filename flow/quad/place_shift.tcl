source [file join [file dirname [info script]] setup.tcl]

# Hold in the shift mode: the copies' shift models ask scan_en for about a quarter of a
# nanosecond of hold at the slow corner, which the func mode never times, and the flat run reads
# it without some of the clock-path credit that the models give.
set ::clock_tree_built 1
load_stage 3_1_place
source $platform/setRC.tcl
set_dont_use $dont_use
set reports $build/reports

estimate_parasitics -placement
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin

# The wider margin is for scan_en alone, so every other net is held while it is repaired.
set block [ord::get_db_block]
set scan_nets {}
set front [list [[$block findBTerm scan_en] getNet]]
while {[llength $front]} {
  set net [lindex $front 0]
  set front [lrange $front 1 end]
  lappend scan_nets [$net getName]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && ![[$inst getMaster] isBlock]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend front [$output getNet]
        }
      }
    }
  }
}
set held {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getName] ni $scan_nets && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
repair_timing -hold -hold_margin $shift_hold_margin
foreach net $held {
  $net setDoNotTouch 0
}
set_dont_use $hold_cells
detailed_placement
check_placement -verbose

save_stage 3_place

report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/place_shift_hold.rpt
set summary [open $reports/place_summary.txt a]
puts $summary [format "shift_worst_setup_ps %.1f" [worst_slack -max]]
puts $summary [format "shift_worst_hold_ps %.1f" [worst_slack -min]]
close $summary
