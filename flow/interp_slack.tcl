source [file join [file dirname [info script]] corners.tcl]

set ::clock_tree_built 1
read_db $::env(DATABASE)
read_sdc $::env(SDC)

# ASAP7 has one RC set, so the one extraction serves every corner
foreach timing_corner $timing_corners {
  read_spef -corner $timing_corner $::env(SPEF)
}

set loop_registers [get_cells -quiet -filter "is_sequential==true" $interp_loop_register*]
if {[llength $loop_registers] == 0} {
  error "no register matches $interp_loop_register"
}

# worst setup slack into and out of the loop register at each corner
set margin [expr {[info exists ::env(SLACK_MIN)] ? $::env(SLACK_MIN) : 0.0}]
set figures {}
set failed 0
foreach timing_corner $timing_corners {
  set paths [concat [find_timing_paths -path_delay max -corner $timing_corner -to $loop_registers] \
    [find_timing_paths -path_delay max -corner $timing_corner -from $loop_registers]]
  if {[llength $paths] == 0} {
    error "no loop paths at $timing_corner"
  }
  set worst 1e30
  foreach path $paths {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  if {$worst < $margin} { set failed 1 }
  lappend figures [format "%s %+.1f ps" [string toupper $timing_corner] $worst]
  report_checks -path_delay max -corner $timing_corner -to $loop_registers -format full_clock_expanded \
    -digits 1 > $::env(REPORTS)/interp_slack_$timing_corner.rpt
  report_checks -path_delay max -corner $timing_corner -from $loop_registers -format full_clock_expanded \
    -digits 1 >> $::env(REPORTS)/interp_slack_$timing_corner.rpt
}

set figure "[join $figures {, }] over [llength $loop_registers] loop registers"
if {$failed} {
  set line [format "interp-slack: FAIL, %s, below %.0f ps" $figure $margin]
} else {
  set line "interp-slack: pass, $figure"
}
puts $line
set verdict [open $::env(VERDICT) w]
puts $verdict $line
close $verdict
if {$failed} { exit 1 }
