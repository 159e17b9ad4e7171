source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

set build $::env(BUILD_DIR)
set views $::env(BLOCK_VIEWS)
set lib_dir $platform/lib/NLDM
set lef_dir $platform/lef

# technology, cells and the copies' abstract
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavor $vt_flavors {
  set tag [string map {LVT L SLVT SL RVT R} $flavor]
  read_lef $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $views/$block_design.lef

# The copies are timed by the models of the session's mode. The shift models add the scan
# enable's arcs, and the func models hold the minimum period at the functional clock.
set block_mode [expr {[info exists ::env(BLOCK_MODE)] ? $::env(BLOCK_MODE) : "func"}]
set block_model [expr {$block_mode eq "shift" ? "${block_design}_shift" : $block_design}]
set timing_corners {ss ff}
if {[info exists ::env(TIMING_CORNERS)]} {
  set timing_corners $::env(TIMING_CORNERS)
}
define_corners {*}$timing_corners
foreach timing_corner $timing_corners {
  set process [string toupper $timing_corner]
  foreach flavor $vt_flavors {
    foreach group {AO OA SIMPLE} {
      read_liberty -corner $timing_corner $lib_dir/asap7sc7p5t_${group}_${flavor}_${process}_nldm_211120.lib.gz
    }
    read_liberty -corner $timing_corner $lib_dir/asap7sc7p5t_INVBUF_${flavor}_${process}_nldm_220122.lib.gz
    read_liberty -corner $timing_corner $lib_dir/asap7sc7p5t_SEQ_${flavor}_${process}_nldm_220123.lib
  }
  read_liberty -corner $timing_corner $views/${block_model}_$timing_corner.lib
}

# The wider margin of the shift mode is for scan_en alone, so every other net is held while its
# tree is repaired, and the hold checks of every other endpoint are set aside meanwhile, since
# repair stops at the first endpoint that it cannot mend.
proc repair_scan_enable_hold {margin} {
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
  set others [all_outputs]
  foreach pin [get_pins -of_objects [get_cells u_mpe*] -filter "direction==input"] {
    if {![regexp {/(scan_en|core_clk|fab_clk)$} [get_full_name $pin]]} {
      lappend others $pin
    }
  }
  # Its long nets are buffered first, as routing would buffer them, so that hold is not
  # judged on the slow unbuffered wires of the placement's estimate.
  repair_design
  set_false_path -hold -to $others
  repair_timing -hold -hold_margin $margin
  unset_path_exceptions -hold -to $others
  foreach net $held {
    $net setDoNotTouch 0
  }
}

proc load_stage {name} {
  global build
  read_db $build/$name.odb
  read_sdc $::env(SDC)
}

proc save_stage {name} {
  global build
  write_db $build/$name.odb
  write_def $build/$name.def
  write_verilog $build/$name.v
}
