set views_dir $::env(VIEWS_DIR)
set view $::env(VIEW)

# The flat netlist takes the copies from the block's netlist, so the block's abstract is not read.
if {$view eq "flat"} {
  source [file join [file dirname [info script]] settings.tcl]
  set_thread_count $threads
  set lef_dir $platform/lef
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach flavor $vt_flavors {
    set tag [string map {LVT L SLVT SL RVT R} $flavor]
    read_lef $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  read_lef $lef_dir/fakeram_256x64.lef
  read_verilog $::env(BLOCK_NETLIST)
  read_verilog $::env(BUILD_DIR)/final.v
  link_design $design
  write_verilog $views_dir/${design}_flat.v
  exit
}

source [file join [file dirname [info script]] setup.tcl]
set mode $::env(MODE)
set mode_sdc [file join [file dirname $::env(SDC)] ${design}_$mode.sdc]
set stem [expr {$mode eq "func" ? $design : "${design}_$mode"}]
if {![file exists $mode_sdc]} {
  error "no constraints for the $mode mode in $mode_sdc"
}
if {$block_mode ne $mode} {
  error "the $mode views of the tile need the copies' $mode models, not the $block_mode ones"
}
set ::clock_tree_built 1
read_db $build/final.odb

# abstract
if {$view eq "abstract"} {
  set lef $views_dir/$design.lef
  write_abstract_lef -bloat_occupied_layers $lef

  # The M6 pair of the north margin ends on the west edge, and the writer gives those ends to
  # the supply pins. Supply shapes off M8 are taken out of the pins, because the chip joins
  # the supplies on the M8 straps alone and every layer below is obstructed.
  set in [open $lef]
  set lines [split [read $in] "\n"]
  close $in
  set kept {}
  set pin ""
  set supply 0
  set skip 0
  foreach line $lines {
    if {[regexp {^  PIN (\S+)$} $line -> pin]} {
      set supply 0
    } elseif {[regexp {^    USE (POWER|GROUND) ;} $line]} {
      set supply 1
    } elseif {$supply && [regexp {^      LAYER (\S+) ;} $line -> layer]} {
      set skip [expr {$layer ne "M8"}]
      if {$skip} {
        puts "abstract: $pin shapes on $layer left out"
      }
    } elseif {[regexp {^    END$} $line]} {
      set skip 0
    }
    if {!$skip} {
      lappend kept $line
    }
  }
  set out [open $lef w]
  puts -nonewline $out [join $kept "\n"]
  close $out
  exit
}

# constraints of the mode as read
if {$view eq "constraints"} {
  read_sdc $mode_sdc
  write_sdc -no_timestamp $views_dir/$stem.sdc
  exit
}

if {$view ne "model"} {
  error "unknown view $view"
}

# one corner a session, so that the fast model keeps its own clock-to-output
if {[llength $timing_corners] != 1} {
  error "the $mode model needs one corner alone, not $timing_corners"
}
set corner $timing_corners

# the tile's own wires, extracted once a corner
set spef $views_dir/${design}_$corner.spef
if {$mode eq "func"} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
} elseif {![file exists $spef]} {
  error "the $mode model reads $spef, which the func model of its corner writes"
}
read_spef $spef

# The model would count the port driver into every arc, the clock ports' included, so it
# reads copies of the constraints without set_driving_cell. The shift constraints already
# leave scan_en free, which keeps its arcs through the copies' shift models. The copies keep
# the folder layout, because the tile's constraints source the periods file from the folder
# above theirs.
set sdc_dir $views_dir/sdc/$mode/[file tail [file dirname $mode_sdc]]
file mkdir $sdc_dir
file copy -force [file join [file dirname $mode_sdc] .. fluorite_mpe_periods.sdc] [file dirname $sdc_dir]
set dropped 0
foreach source_file [glob [file dirname $mode_sdc]/*.sdc] {
  set in [open $source_file]
  set out [open $sdc_dir/[file tail $source_file] w]
  foreach line [split [string trimright [read $in] "\n"] "\n"] {
    if {[regexp {^\s*set_driving_cell\s} $line]} {
      incr dropped
    } else {
      puts $out $line
    }
  }
  close $in
  close $out
}
if {!$dropped} {
  error "no set_driving_cell in the constraints of [file dirname $mode_sdc]"
}
if {$mode eq "shift"} {
  set in [open $sdc_dir/[file tail $mode_sdc]]
  set text [read $in]
  close $in
  if {[regexp {set_case_analysis\s+\S+\s+\[get_ports\s+\{?scan_en\}?\]} $text]} {
    error "the shift constraints hold scan_en constant, which would leave it without arcs"
  }
}

read_sdc $sdc_dir/[file tail $mode_sdc]

set model $views_dir/${stem}_$corner.lib
write_timing_model -corner $corner -library_name ${stem}_$corner $model

# The writer finds a clock's minimum period on the tile's own paths alone, which run between
# copies on core_clk only. That leaves fab_clk without one and core_clk below the copies' own
# period, so each clock is given the larger of the two, from the copies' model of this mode.
proc minimum_periods {text} {
  set pattern {related_pin : "(\w+)";\s*timing_type : minimum_period;\s*rise_constraint\(scalar\) \{\s*values\("([\d.]+)"\);\s*\}\s*fall_constraint\(scalar\) \{\s*values\("([\d.]+)"\);}
  set periods {}
  foreach {match clock rise fall} [regexp -all -inline $pattern $text] {
    dict set periods $clock [expr {max($rise, $fall)}]
  }
  return $periods
}

set in [open $views/${block_model}_$corner.lib]
set block_periods [minimum_periods [read $in]]
close $in
set in [open $model]
set text [read $in]
close $in
set own_periods [minimum_periods $text]
if {[dict size $block_periods] != 2} {
  error "the copies' $block_mode model at $corner gives minimum periods for [dict keys $block_periods]"
}
dict for {clock period} $block_periods {
  if {[dict exists $own_periods $clock]} {
    if {[dict get $own_periods $clock] >= $period} {
      continue
    }
    set start [string first "related_pin : \"$clock\";\n        timing_type : minimum_period;" $text]
    set end [string first "\n      \}\n" $text $start]
    set group [regsub -all {values\("[\d.]+"\)} [string range $text $start $end] "values(\"[format %.5f $period]\")"]
    set text [string replace $text $start $end $group]
  } else {
    set start [string first "    pin(\"$clock\") \{\n" $text]
    set at [string first "      timing() \{\n" $text $start]
    if {$start < 0 || $at < 0} {
      error "no timing group on pin $clock in $model"
    }
    set value [format %.5f $period]
    set group "      timing() \{\n        related_pin : \"$clock\";\n        timing_type : minimum_period;\n"
    append group "        rise_constraint(scalar) \{\n          values(\"$value\");\n        \}\n"
    append group "        fall_constraint(scalar) \{\n          values(\"$value\");\n        \}\n      \}\n"
    set text [string range $text 0 [expr {$at - 1}]]$group[string range $text $at end]
  }
  puts "model: minimum period of $clock raised to the copies' [format %.1f $period] ps"
}
set out [open $model w]
puts -nonewline $out $text
close $out
set written [minimum_periods $text]
dict for {clock period} $block_periods {
  if {![dict exists $written $clock] || [dict get $written $clock] < $period} {
    error "the minimum period of $clock in $model stays below the copies' $period ps"
  }
}
