source [file join [file dirname [info script]] corners.tcl]

set stage $::env(STAGE)
set ::clock_tree_built 1
load_stage $stage
source $platform/setRC.tcl
if {[string match 5_* $stage] || [string match final* $stage]} {
  read_spef $build/$stage.spef
} else {
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
}

set reports $build/reports
file mkdir $reports
set tag [lindex $timing_corners 0]
set pins_file [open $reports/${stage}_clock_pins_$tag.txt w]
set summary_path $reports/${stage}_clocks_$tag.txt
set summary [open $summary_path w]
puts $summary "corner $tag"

proc stats {values} {
  set count [llength $values]
  if {$count == 0} {
    return [list 0 0 0 0]
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
  return [list $count [lindex [lsort -real $values] 0] [lindex [lsort -real $values] end] $mean]
}

foreach clock {core_clk fab_clk} {
  set late(flop) {}
  set late(sram) {}
  set slews {}
  foreach pin [get_pins -filter "is_register_clock==true" -of_objects [all_registers -clock $clock -cells]] {
    set cell [get_property [get_property $pin instance] ref_name]
    set kind [expr {$cell eq $sram_master ? "sram" : "flop"}]
    set arrival [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    set slew [get_property $pin slew_max_rise]
    lappend late($kind) $arrival
    lappend slews $slew
    puts $pins_file [format "%s %s %s %.1f %.1f %.1f" $clock $kind [get_full_name $pin] $early $arrival $slew]
  }
  foreach kind {flop sram} {
    lassign [stats $late($kind)] count least most mean
    if {$count == 0} continue
    puts $summary [format "%s %s count %d latency_min_ps %.1f latency_max_ps %.1f latency_mean_ps %.1f spread_ps %.1f" \
      $clock $kind $count $least $most $mean [expr {$most - $least}]]
    set means($kind) $mean
  }
  if {[llength $late(sram)] > 0} {
    puts $summary [format "%s sram_advance_ps %.1f" $clock [expr {$means(flop) - $means(sram)}]]
  }
  lassign [stats $slews] count least most mean
  puts $summary [format "%s clock_pin_slew_max_ps %.1f mean_ps %.1f" $clock $most $mean]
}
close $pins_file

close $summary

# skew between registers joined by paths
report_clock_skew -digits 1 >> $summary_path
report_clock_latency -digits 1 >> $summary_path
