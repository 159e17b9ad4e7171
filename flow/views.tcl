source [file join [file dirname [info script]] corners.tcl]

set views_dir $::env(VIEWS_DIR)
set view $::env(VIEW)
set mode $::env(MODE)
set mode_sdc [file join [file dirname $::env(SDC)] ${design}_$mode.sdc]
set stem [expr {$mode eq "func" ? $design : "${design}_$mode"}]
if {![file exists $mode_sdc]} {
  error "no constraints for the $mode mode in $mode_sdc"
}
# The views of a placed layout, with estimated wires, let the tile's early checks run before
# the block is routed.
set stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "final"}]
set ::clock_tree_built 1
read_db $build/$stage.odb

# abstract
if {$view eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
  exit
}

# constraints of the mode as read
if {$view eq "constraints"} {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  read_sdc $mode_sdc
  write_sdc -no_timestamp $views_dir/$stem.sdc
  exit
}

if {$view ne "model"} {
  error "unknown view $view"
}

# Each corner's model is written in a session with that corner alone, because with both
# loaded the fast model takes the slow clock-to-output and would hide hold at the top.
if {[llength $timing_corners] != 1} {
  error "the $mode model needs one corner alone, not $timing_corners"
}
set corner $timing_corners

# parasitics of the routed layout, extracted once a corner
set spef $views_dir/${design}_$corner.spef
if {$stage ne "final"} {
  estimate_parasitics -placement
} elseif {$mode eq "func"} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
} elseif {![file exists $spef]} {
  error "the $mode model reads $spef, which the func model of its corner writes"
}
if {$stage eq "final"} {
  read_spef $spef
}

# The timing model counts a port's driving cell into every arc, that of the clock port
# included, so the models read copies of the constraints without set_driving_cell.
#
# The shift mode holds scan_en at 1, which would leave the port without any arc. Its model
# leaves scan_en free instead, so that the paths to the SE pins of the scan flops and clock
# gates give it setup and hold arcs for the top's shift timing.
set drop {{^\s*set_driving_cell\s}}
if {$mode eq "shift"} {
  lappend drop {^\s*set_case_analysis\s+1\s+\[get_ports\s+\{?scan_en\}?\]}
}
set sdc_dir $views_dir/sdc/$mode
file mkdir $sdc_dir
set dropped {}
foreach source_file [glob [file dirname $mode_sdc]/*.sdc] {
  set in [open $source_file]
  set out [open $sdc_dir/[file tail $source_file] w]
  foreach line [split [string trimright [read $in] "\n"] "\n"] {
    set kept 1
    foreach pattern $drop {
      if {[regexp $pattern $line]} {
        dict incr dropped $pattern
        set kept 0
      }
    }
    if {$kept} {
      puts $out $line
    }
  }
  close $in
  close $out
}
foreach pattern $drop {
  if {![dict exists $dropped $pattern]} {
    error "no line of the $mode constraints matches $pattern"
  }
}

read_sdc $sdc_dir/[file tail $mode_sdc]

write_timing_model -corner $corner -library_name ${stem}_$corner $views_dir/${stem}_$corner.lib
