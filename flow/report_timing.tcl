set reports $build/reports
file mkdir $reports
set stage [expr {[info exists report_stage] ? $report_stage : "place"}]

proc ui_time {seconds} { return [sta::time_sta_ui $seconds] }

# worst paths
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/${stage}_setup.rpt
report_checks -path_delay max -group_path_count 40 -format end > $reports/${stage}_setup_ends.rpt

# interpolator loop
set loop_registers [get_cells -quiet -filter "is_sequential==true" $interp_loop_register*]
if {[llength $loop_registers] == 0} {
  error "no register matches $interp_loop_register"
}
report_checks -path_delay max -to $loop_registers -group_path_count 5 \
  -format full_clock_expanded -digits 1 > $reports/${stage}_interp_loop.rpt
report_checks -path_delay max -from $loop_registers -group_path_count 5 \
  -format full_clock_expanded -digits 1 >> $reports/${stage}_interp_loop.rpt
set loop_slack 1e30
foreach path [concat [find_timing_paths -path_delay max -to $loop_registers] \
                [find_timing_paths -path_delay max -from $loop_registers]] {
  set loop_slack [expr {min($loop_slack, [get_property $path slack])}]
}

# summary
set worst [ui_time [sta::worst_slack_cmd max]]
set total [ui_time [sta::total_negative_slack_cmd max]]
set block [ord::get_db_block]
set cells 0
set slvt 0
set cell_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  if {[string match *_SL [$master getName]]} { incr slvt }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set summary [open $reports/${stage}_summary.txt w]
puts $summary [format "worst_slack_ps %.1f" $worst]
puts $summary [format "total_negative_slack_ps %.1f" $total]
puts $summary [format "interp_loop_slack_ps %.1f" $loop_slack]
puts $summary "interp_loop_registers [llength $loop_registers]"
puts $summary "cells $cells"
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "slvt_share_pct %.1f" [expr {100.0 * $slvt / max($cells, 1)}]]
close $summary
puts "timing: worst slack [format %.1f $worst] ps, TNS [format %.1f $total] ps, interpolator loop [format %.1f $loop_slack] ps"
