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

repair_scan_enable_hold $shift_hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement -verbose

save_stage 3_place

report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/place_shift_hold.rpt
set summary [open $reports/place_summary.txt a]
puts $summary [format "shift_worst_setup_ps %.1f" [worst_slack -max]]
puts $summary [format "shift_worst_hold_ps %.1f" [worst_slack -min]]
close $summary
