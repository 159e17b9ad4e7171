source [file join [file dirname [info script]] corners.tcl]

set views_dir $::env(VIEWS_DIR)
set view $::env(VIEW)
set ::clock_tree_built 1
read_db $build/final.odb

# abstract and constraints
if {$view eq "block"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  read_sdc $::env(SDC)
  write_sdc -no_timestamp $views_dir/$design.sdc
  exit
}

# Each corner's model is written in a session with that corner alone, because with both
# loaded the fast model takes the slow clock-to-output and would hide hold at the top.
if {$timing_corners ne $view} {
  error "the $view view needs its corner alone, not $timing_corners"
}

# parasitics of the routed layout
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views_dir/${design}_$view.spef
read_spef $views_dir/${design}_$view.spef

# The views read the func constraints without set_driving_cell, because the timing model
# counts a port's driving cell into every arc, that of the clock port included.
set sdc_dir $views_dir/sdc
file mkdir $sdc_dir
foreach source_file [glob [file dirname $::env(SDC)]/*.sdc] {
  set in [open $source_file]
  set out [open $sdc_dir/[file tail $source_file] w]
  foreach line [split [string trimright [read $in] "\n"] "\n"] {
    if {![regexp {^\s*set_driving_cell\s} $line]} {
      puts $out $line
    }
  }
  close $in
  close $out
}
read_sdc $sdc_dir/[file tail $::env(SDC)]

write_timing_model -corner $view -library_name ${design}_$view $views_dir/${design}_$view.lib
