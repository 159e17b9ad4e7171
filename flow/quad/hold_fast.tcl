source [file join [file dirname [info script]] setup.tcl]

# hold at the fast corner alone, with its own offsets behind the copies' clock pins
if {$timing_corners ne "ff"} {
  error "hold_fast.tcl times the fast corner alone, not $timing_corners"
}
set ::env(SIGNOFF_CORNER) FF
set ::clock_tree_built 1
load_stage 3_place
source $platform/setRC.tcl
set_dont_use $dont_use
set reports $build/reports

estimate_parasitics -placement
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $fast_hold_margin
if {$block_mode eq "shift"} {
  repair_scan_enable_hold $shift_hold_margin
}
set_dont_use $hold_cells
detailed_placement
check_placement -verbose

save_stage 3_place

set summary [open $reports/place_summary.txt a]
puts $summary [format "%s_fast_worst_setup_ps %.1f" $block_mode [worst_slack -max]]
puts $summary [format "%s_fast_worst_hold_ps %.1f" $block_mode [worst_slack -min]]
close $summary
