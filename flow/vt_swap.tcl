set flow_dir [file dirname [info script]]
source [file join $flow_dir settings.tcl]
set_thread_count $threads

# a trial swap may set other rules
if {[info exists ::env(SWAP_SETTINGS)] && $::env(SWAP_SETTINGS) ne ""} {
  source $::env(SWAP_SETTINGS)
}

set build $::env(BUILD_DIR)
set lib_dir $platform/lib/NLDM
set lef_dir $platform/lef
set reports $build/reports
file mkdir $reports

# The routed database carries the LVT and SLVT cell libraries only.
set start [expr {[info exists ::env(SWAP_START)] ? $::env(SWAP_START) : "5_route"}]
read_db $build/$start.odb
foreach flavor $swap_flavors {
  set tag [string map {LVT L SLVT SL RVT R} $flavor]
  if {[[ord::get_db] findMaster INVx1_ASAP7_75t_$tag] eq "NULL"} {
    read_lef -library $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
}

# every flavour at the slow and fast corners
foreach process {SS FF} {
  set libraries($process) {}
  foreach flavor $swap_flavors {
    foreach group {AO OA SIMPLE} {
      lappend libraries($process) $lib_dir/asap7sc7p5t_${group}_${flavor}_${process}_nldm_211120.lib.gz
    }
    lappend libraries($process) $lib_dir/asap7sc7p5t_INVBUF_${flavor}_${process}_nldm_220122.lib.gz
    lappend libraries($process) $lib_dir/asap7sc7p5t_SEQ_${flavor}_${process}_nldm_220123.lib
  }
  lappend libraries($process) $lib_dir/$sram_master.lib
}
# The slow libraries are read first, so that cells link to them: the RVT FF view of the XOR
# cells has an extra arc group that the other corners lack.
set read {}
foreach path [concat $libraries(SS) $libraries(FF)] {
  if {$path ni $read} {
    read_liberty $path
    lappend read $path
  }
}

# Both modes at both corners in one session, so that a swap is judged on the scan links'
# hold in shift mode as well as on the functional paths. Each scene has its own copy of its
# mode's constraints, so that its port budgets can count from its own corner's mean clock
# arrival, as a session of that corner alone counts them. The extraction is the one that the
# own reports make of the final layout, and no wire changes here.
set ::clock_tree_built 1
set scene_sdc [dict create]
foreach mode {func shift} {
  foreach process {SS FF} {
    dict set scene_sdc ${mode}_$process $::env(SDC_[string toupper $mode])
    read_sdc -mode ${mode}_$process $::env(SDC_[string toupper $mode])
  }
}
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/${start}_own.spef
read_spef -name routed $build/${start}_own.spef
set scenes {}
foreach mode {func shift} {
  foreach process {SS FF} {
    define_scene ${mode}_$process -mode ${mode}_$process -liberty $libraries($process) -spef routed
    lappend scenes ${mode}_$process
  }
}
set setup_scenes {func_SS shift_SS}
set block [ord::get_db_block]

# The register nearest the mean clock arrival at one scene, ranked as the helper of the
# constraints ranks them in a session of that corner alone (rising-edge registers, midway
# between early and late, macros and clock-driving cells left out, ties by name).
proc nearest_mean_register {clock scene} {
  set head "($clock ^) r "
  set rise [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
  set latencies {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro]} continue
    if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} continue
    with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
    set at [string first $head $text]
    if {$at >= 0 && [scan [string range $text $at+[string length $head] end] %f:%f early late] == 2} {
      lappend latencies [list [get_full_name $pin] [expr {($early + $late) / 2 - $rise}]]
    }
  }
  if {![llength $latencies]} {
    error "no register of $clock has an arrival at $scene"
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap entry $latencies { lindex $entry 1 }]] / [llength $latencies]}]
  set ranked [lmap entry $latencies { list [expr {abs([lindex $entry 1] - $mean)}] [lindex $entry 0] }]
  return [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 1]
}

# Swaps move the mean clock arrival, so the port budgets at SS are counted again from the
# register nearest it after every change, as the guard-band check and sign-off count them on
# the final layout, one corner at a time. Both modes of a corner share their clock arrivals.
# The fast corner keeps the register found before the swaps: it judges hold alone, which the
# guard-band check holds by the worst path of each corner, and a port path's hold there would
# otherwise count a move of the mean as a loss that no swap can take back. Returns 1 when a
# reference moved.
proc follow_port_reference {{processes SS}} {
  global scene_sdc
  set moved 0
  foreach process $processes {
    set pins [dict create]
    foreach clock {core_clk fab_clk} {
      dict set pins $clock [nearest_mean_register $clock func_$process]
    }
    foreach mode {func shift} {
      set scene ${mode}_$process
      if {[info exists ::scene_reference($scene)] && $::scene_reference($scene) eq $pins} continue
      set ::scene_reference($scene) $pins
      array unset ::port_reference_pin
      array set ::port_reference_pin $pins
      read_sdc -mode $scene [dict get $scene_sdc $scene]
      set moved 1
    }
  }
  array unset ::port_reference_pin
  return $moved
}
follow_port_reference {SS FF}

# clock-tree cells and macros stay as they are
set fixed [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set fixed [[$iterm getInst] getName] 1
    }
  }
}

# The port paths that the tile's flat run binds keep their cells as built: the trace stages,
# the reset synchronizer that drives ifm_ready, and the port buffers. Repair can leave another
# buffer as a port's driver, which is kept too.
foreach inst [$block getInsts] {
  foreach pattern $swap_keep {
    if {[string match $pattern [$inst getName]]} {
      dict set fixed [$inst getName] 1
    }
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getIoType] ne "OUTPUT"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set fixed [[$iterm getInst] getName] 1
    }
  }
}

# The fast corner's port budgets count from the registers found before the swaps. Every
# register on their leaf clock nets keeps its master, so that their clock arrival stays put.
foreach {clock pin} $::scene_reference(func_FF) {
  set reference [$block findInst [file dirname $pin]]
  if {$reference eq "NULL"} {
    error "no instance for the port reference $pin"
  }
  foreach iterm [$reference getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [$iterm isOutputSignal]} continue
    foreach load [$net getITerms] {
      dict set fixed [[$load getInst] getName] 1
    }
  }
}

# Instances are kept by their database names, since the timer's objects go stale on a swap.
proc sta_inst {name} {
  return [sta::db_to_sta_inst [[ord::get_db_block] findInst $name]]
}

proc db_name {pin} {
  if {[$pin is_top_level_port]} {
    return ""
  }
  return [[sta::sta_to_db_inst [$pin instance]] getName]
}

proc next_master {master} {
  global swap_steps
  foreach {from to} $swap_steps {
    if {[regsub "_ASAP7_75t_${from}\$" $master "_ASAP7_75t_$to" next]} {
      if {[llength [get_lib_cells -quiet */$next]]} {
        return $next
      }
      return ""
    }
  }
  return ""
}

proc leakage {name} {
  return [lindex [sta::instance_power [sta_inst $name] [sta::find_scene func_SS]] 2]
}

proc cell_slack {name} {
  set worst 1e30
  foreach pin [get_pins -of_objects [sta_inst $name]] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc endpoint_slacks {side scene window} {
  set slacks [dict create]
  foreach path [find_timing_paths -path_delay $side -scenes $scene -slack_max $window \
                  -group_path_count 10000000 -endpoint_path_count 1] {
    set name [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} {
      dict set slacks $name $slack
    }
  }
  return $slacks
}

proc worst_slack {side scene} {
  set worst 1e30
  foreach path [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

# cells that may be swapped, and the leakage of all standard cells
set candidates {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isBlock] || [dict exists $fixed $name]} continue
  if {[[sta_inst $name] liberty_cell] eq "NULL"} continue
  lappend candidates $name
}
proc total_leakage {} {
  global candidates fixed block
  set total 0.0
  set ::leakage_by_kind [dict create flop 0.0 logic 0.0 kept 0.0]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isBlock] || [[sta_inst $name] liberty_cell] eq "NULL"} continue
    set cell [leakage $name]
    set total [expr {$total + $cell}]
    if {[dict exists $fixed $name]} {
      set kind kept
    } elseif {[regexp {^(SDF|DFF|DHL|DLL|ICG)} [[$inst getMaster] getName]]} {
      set kind flop
    } else {
      set kind logic
    }
    dict set ::leakage_by_kind $kind [expr {[dict get $::leakage_by_kind $kind] + $cell * 1e6}]
  }
  return [expr {$total * 1e6}]
}

# The setup reserve: a net of the control units keeps the guard band at its driver after the
# ECO procedure's rating of a tap of two spare inputs. The rating's cost depends on the driver's
# flavour, so the table holds it for each master the driver may take.
set reserve_cost [dict create]
if {[info exists ::env(RESERVE_TABLE)] && $::env(RESERVE_TABLE) ne ""} {
  set table [open $::env(RESERVE_TABLE)]
  if {[gets $table] ne "pin\tnet\tmaster\tcost_ps"} {
    error "$::env(RESERVE_TABLE) has no header line"
  }
  while {[gets $table line] >= 0} {
    lassign [split $line \t] pin net master cost
    if {![string is double -strict $cost]} {
      error "$::env(RESERVE_TABLE): unparsed line $line"
    }
    dict set reserve_cost $pin $master $cost
  }
  close $table
  if {![dict size $reserve_cost]} {
    error "$::env(RESERVE_TABLE) holds no net"
  }
  foreach pin [dict keys $reserve_cost] {
    if {[get_pins -quiet $pin] eq ""} {
      error "reserve: no pin $pin in the layout"
    }
  }
}

proc reserve_required {pin costs} {
  set master [get_property [$pin instance] ref_name]
  if {![dict exists $costs $master]} {
    error "reserve: no rating of [get_full_name $pin] for $master"
  }
  return [expr {$::swap_setup_guard + [dict get $costs $master]}]
}

proc reserve_slacks {} {
  set slacks [dict create]
  dict for {name costs} $::reserve_cost {
    set pin [get_pins $name]
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack > 1e20} continue
    dict set slacks $name [list $slack [reserve_required $pin $costs]]
  }
  return $slacks
}

# Setup repair for the reserve: a net short of its rating before the swap has the cells of its
# worst path moved to a faster flavour, the slowest stage first, away from hold-critical pins.
# A net that no such move lifts leaves the reserve and is listed as not tappable.
proc faster_master {master} {
  global swap_steps
  foreach {from to} $swap_steps {
    if {[regsub "_ASAP7_75t_${to}\$" $master "_ASAP7_75t_$from" next] && [llength [get_lib_cells -quiet */$next]]} {
      return $next
    }
  }
  return ""
}

set reserve_repaired {}
set reserve_unliftable {}
if {[dict size $reserve_cost]} {
  dict for {name figures} [reserve_slacks] {
    lassign $figures slack required
    set tries 0
    while {$slack < $required && [incr tries] <= 12} {
      set choice ""
      set longest 0
      set previous ""
      foreach path [find_timing_paths -path_delay max -through [get_pins $name] -group_path_count 1] {
        foreach point [get_property $path points] {
          set pin [get_property $point pin]
          set arrival [get_property $point arrival]
          if {$previous ne "" && [get_property $pin direction] eq "output" && ![$pin is_top_level_port]} {
            set inst [db_name $pin]
            set hold [get_property $pin slack_min]
            if {![dict exists $fixed $inst] && [lsearch -exact $candidates $inst] >= 0 && ($hold eq "" || $hold > 15)
                && [faster_master [get_property [sta_inst $inst] ref_name]] ne "" && $arrival - $previous > $longest} {
              set longest [expr {$arrival - $previous}]
              set choice $inst
            }
          }
          set previous $arrival
        }
      }
      if {$choice eq ""} break
      set from [get_property [sta_inst $choice] ref_name]
      replace_cell [sta_inst $choice] [faster_master $from]
      lappend reserve_repaired $choice $from
      set pin [get_pins $name]
      set slack [get_property $pin slack_max]
      set required [reserve_required $pin [dict get $reserve_cost $name]]
    }
    if {$slack < $required} {
      lappend reserve_unliftable $name $slack $required
    }
  }
  set unliftable_file [open $reports/reserve_unliftable.txt w]
  puts $unliftable_file "pin\tslack_ps\trequired_ps"
  foreach {name slack required} $reserve_unliftable {
    puts $unliftable_file [format "%s\t%.1f\t%.1f" $name $slack $required]
    dict unset reserve_cost $name
  }
  close $unliftable_file
  set repaired_file [open $reports/reserve_repaired.txt w]
  foreach {name from} $reserve_repaired {
    puts $repaired_file "$name $from [get_property [sta_inst $name] ref_name]"
  }
  close $repaired_file
}

# Start figures. An endpoint under the setup guard before the swap keeps its slack. An endpoint
# within 2 ps of its scene's worst hold loses none, one within the hold window at most 0.1 ps,
# and any other stays out of the window and loses at most the hold allowance, or stays 20 ps
# above the worst.
set start_setup [dict create]
foreach scene $setup_scenes {
  dict set start_setup $scene [endpoint_slacks max $scene [expr {$swap_setup_guard + 20}]]
}
set start_reserve [reserve_slacks]
set reserve_short [llength [lmap {name figures} $start_reserve { if {[lindex $figures 0] >= [lindex $figures 1]} continue; set name }]]
set start_hold [dict create]
set hold_worst [dict create]
foreach scene $scenes {
  set worst [worst_slack min $scene]
  dict set hold_worst $scene $worst
  dict set start_hold $scene [endpoint_slacks min $scene [expr {$worst + 60}]]
}
set start_slew [sta::max_slew_violation_count]
set start_capacitance [sta::max_capacitance_violation_count]
set start_leakage [total_leakage]
set start_by_kind $leakage_by_kind

# A path object lasts only until the next search, so each miss is read out at once: its
# endpoint, slack and the cells that could be taken back.
proc path_stages {path} {
  set stages {}
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "" && [get_property $pin direction] eq "output"} {
      lappend stages [db_name $pin] [expr {max($arrival - $previous, 1.0)}]
    }
    set previous $arrival
  }
  return $stages
}

# The timer gives a pin the worst slew of all its arcs, so a slower driver of a side input,
# or of one of that driver's inputs, slows the path behind that cell.
proc path_side_drivers {path} {
  set outputs {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output"} {
      lappend outputs $pin
    }
  }
  set names {}
  foreach level {1 2} {
    set drivers {}
    foreach pin $outputs {
      foreach input [get_pins -quiet -of_objects [$pin instance] -filter "direction==input"] {
        foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $input] -filter "direction==output"] {
          lappend drivers $driver
          lappend names [db_name $driver]
        }
      }
    }
    set outputs $drivers
  }
  return [lsort -unique $names]
}

# loads on a path's nets that are not on the path
proc path_side_loads {path} {
  set on_path {}
  set loads {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    lappend on_path [db_name $pin]
    if {[get_property $pin direction] ne "output"} continue
    foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction==input"] {
      lappend loads [db_name $load]
    }
  }
  set names {}
  foreach name [lsort -unique $loads] {
    if {$name ni $on_path} {
      lappend names $name
    }
  }
  return $names
}

# A swapped register loads its clock net less, so the other registers on that net are clocked
# a little earlier.
proc clock_neighbours {name} {
  set names {}
  if {$name eq ""} {
    return $names
  }
  foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [$iterm isOutputSignal]} continue
    foreach load [$net getITerms] {
      if {![$load isOutputSignal]} {
        lappend names [[$load getInst] getName]
      }
    }
  }
  return $names
}

# setup misses: endpoints under the guard, or under their start slack
proc setup_misses {} {
  global setup_scenes start_setup swap_setup_guard
  set misses {}
  foreach scene $setup_scenes {
    foreach path [find_timing_paths -path_delay max -scenes $scene -slack_max $swap_setup_guard \
                    -group_path_count 10000000 -endpoint_path_count 1] {
      set name [get_full_name [get_property $path endpoint]]
      set required $swap_setup_guard
      if {[dict exists $start_setup $scene $name]} {
        set required [expr {min($required, [dict get $start_setup $scene $name] - 0.01)}]
      }
      if {[get_property $path slack] < $required} {
        set register [db_name [get_property $path endpoint]]
        lappend misses [list $name $register [path_stages $path] $scene [get_property $path slack] \
          $required [concat [path_side_drivers $path] [clock_neighbours $register]]]
      }
    }
  }

  # a reserve net short of its rating is mended like an endpoint, on its worst path
  dict for {name figures} [reserve_slacks] {
    lassign $figures slack required
    if {[dict exists $::start_reserve $name]} {
      set required [expr {min($required, [lindex [dict get $::start_reserve $name] 0] - 0.01)}]
    }
    if {$slack >= $required} continue
    foreach path [find_timing_paths -path_delay max -through [get_pins $name] -group_path_count 1] {
      set register [db_name [get_property $path endpoint]]
      lappend misses [list $name $register [path_stages $path] reserve $slack \
        $required [concat [path_side_drivers $path] [clock_neighbours $register]]]
    }
  }
  return $misses
}

# The hold ECO after the swap pads every endpoint under its target that keeps the setup it
# needs, so the swap holds hold only where that repair cannot reach, and elsewhere keeps it
# above zero.
proc hold_misses {} {
  global scenes start_hold hold_worst swap_hold_window swap_hold_loss eco_setup_floor swap_setup_guard
  set misses {}
  foreach scene $scenes {
    set worst [dict get $hold_worst $scene]
    set window [expr {$worst + $swap_hold_window}]
    foreach path [find_timing_paths -path_delay min -scenes $scene -slack_max [expr {$worst + 40}] \
                    -group_path_count 10000000 -endpoint_path_count 1] {
      set name [get_full_name [get_property $path endpoint]]
      if {[get_property $path slack] >= 0 && [get_property [get_property $path endpoint] slack_max] >= $eco_setup_floor + $swap_setup_guard} {
        continue
      }
      set required [expr {$worst + 40}]
      # Incremental timing moves an untouched path by a few hundredths of a picosecond, so
      # each bound is held to within 0.05 ps.
      set zone new
      if {[dict exists $start_hold $scene $name]} {
        set start [dict get $start_hold $scene $name]
        if {$start < $worst + 2} {
          set required [expr {$start - 0.05}]
          set zone worst
        } elseif {$start < $window} {
          set required [expr {$start - 0.1}]
          set zone window
        } else {
          set required [expr {max($window, min($start - $swap_hold_loss, $worst + 20)) - 0.05}]
          set zone loss
        }
      }
      if {[get_property $path slack] < $required} {
        dict incr ::hold_zones "$scene $zone"
        set launch [db_name [get_property $path startpoint]]
        set capture [db_name [get_property $path endpoint]]
        lappend misses [list $name $capture [path_side_loads $path] \
          $scene [get_property $path slack] $required [concat [clock_neighbours $launch] [clock_neighbours $capture]]]
      }
    }
  }
  return $misses
}

# swap state: the original masters, this step's swaps with what each saves, and the cells
# whose swap was taken back, which stay as they are
set original [dict create]
set batch [dict create]
set saving [dict create]
set frozen [dict create]
set hold_tries [dict create]

proc revert {name} {
  global batch frozen saving
  replace_cell [sta_inst $name] [dict get $batch $name]
  dict unset batch $name
  dict unset saving $name
  dict set frozen $name 1
}

# A setup miss is mended by taking back the swap on its path that saves least per picosecond
# of stage delay, one swap a path and round, until no path misses. The endpoint's own register
# is costed at 20 ps. With no swap on the path, the swapped drivers of its side inputs and
# registers on its capture clock net are taken back.
proc mend_setup {misses} {
  global batch saving original
  set choices {}
  set sides {}
  set restores {}
  foreach miss $misses {
    lassign $miss endpoint register stages
    set choice ""
    set best 1e30
    foreach {name delay} $stages {
      if {[dict exists $batch $name] && [dict get $saving $name] / $delay < $best} {
        set best [expr {[dict get $saving $name] / $delay}]
        set choice $name
      }
    }
    if {[dict exists $batch $register] && [dict get $saving $register] / 20.0 < $best} {
      set choice $register
    }
    if {$choice ne ""} {
      lappend choices $choice
      continue
    }
    set found 0
    foreach name [lindex $miss 6] {
      if {[dict exists $batch $name]} {
        lappend sides $name
        set found 1
      }
    }
    # A miss that no swap of this step explains comes from the swaps of earlier steps on its
    # path, which go back to their first master, or from a move of the mean clock arrival that
    # the port budgets count from. A port path then has no swapped stage, so its capture
    # register and the registers on that register's clock net go back too.
    if {!$found} {
      foreach name [concat [dict keys $stages] $register [lindex $miss 6]] {
        if {$name ne "" && [dict exists $original $name] && ![dict exists $batch $name]} {
          lappend restores $name
        }
      }
    }
  }
  set taken 0
  foreach name [lsort -unique $choices] {
    revert $name
    incr taken
    dict incr ::taken_by setup
  }
  foreach name [lsort -unique $sides] {
    if {[dict exists $batch $name]} {
      revert $name
      incr taken
      dict incr ::taken_by setup_side
    }
  }
  foreach name [lsort -unique $restores] {
    set first [dict get $original $name]
    if {[get_property [sta_inst $name] ref_name] ne $first} {
      replace_cell [sta_inst $name] $first
      dict set ::frozen $name 1
      incr taken
      dict incr ::taken_by setup_restore
    }
  }
  return $taken
}

# Slower cells only add hold slack. A path loses hold where swapped loads on its nets lighten
# its drivers, where its capture register was swapped, or where swapped registers on the launch
# or capture clock net move its clock edges apart (a port path has the capture net alone). Those swaps are taken back in that order, a kind a round, and the
# registers on the launch clock net one a round, the least saving first, and all at once when
# four rounds have not mended the path.
proc mend_hold {misses} {
  global batch saving hold_tries original
  set names {}
  set restores {}
  foreach miss $misses {
    lassign $miss endpoint register side_loads scene slack required launch_net
    set key "$scene $endpoint"
    dict incr hold_tries $key
    set tries [dict get $hold_tries $key]
    set found 0
    if {$tries == 1} {
      foreach name $side_loads {
        if {[dict exists $batch $name]} {
          lappend names $name
          set found 1
        }
      }
    }
    if {!$found && [dict exists $batch $register]} {
      lappend names $register
      continue
    }
    if {$found} continue
    if {$tries > 6} {
      lappend names {*}$launch_net {*}$side_loads
      # A miss that no swap of this step explains comes from earlier steps, whose swaps on the
      # capture register, the launch clock net and the side loads go back to their first master.
      set explained 0
      foreach name [concat $register $launch_net $side_loads] {
        if {[dict exists $batch $name]} {
          set explained 1
        }
      }
      if {!$explained} {
        foreach name [concat $register $launch_net $side_loads] {
          if {[dict exists $original $name]} {
            lappend restores $name
          }
        }
      }
      continue
    }
    set choice ""
    set least 1e30
    foreach name [concat $launch_net $side_loads] {
      if {[dict exists $batch $name] && [dict get $saving $name] < $least} {
        set least [dict get $saving $name]
        set choice $name
      }
    }
    if {$choice ne ""} {
      lappend names $choice
    }
  }
  set taken 0
  foreach name [lsort -unique $names] {
    if {[dict exists $batch $name]} {
      revert $name
      incr taken
      dict incr ::taken_by hold
    }
  }
  foreach name [lsort -unique $restores] {
    set first [dict get $original $name]
    if {[get_property [sta_inst $name] ref_name] ne $first} {
      replace_cell [sta_inst $name] $first
      dict set ::frozen $name 1
      incr taken
      dict incr ::taken_by hold_restore
    }
  }
  return $taken
}

# Each threshold swaps every cell whose worst slack is at least that, one flavour a step, and
# then takes back what the guard and the hold rules need. A swap taken back is not tried again
# in that pass; the next pass tries it once more, since later swaps taken back may have made
# room for it.
# A trial may count the port budgets from the references found before the swap, as run R26 did.
set follow_reference [expr {![info exists ::env(SWAP_FOLLOW)] || $::env(SWAP_FOLLOW)}]
set taken_by [dict create setup 0 setup_side 0 setup_restore 0 hold 0 hold_restore 0]
set hold_zones [dict create]
set log [open $reports/vt_swap.log w]
set started [clock seconds]
for {set pass 1} {$pass <= $swap_passes} {incr pass} {
  set frozen [dict create]
  set thresholds $swap_thresholds
  if {$pass == 1 && $swap_delay_cells_first} {
    set thresholds [concat delay $thresholds]
  }
  foreach threshold $thresholds {
    # The delay cells of the hold repair only add hold when they leak less, so they go first:
    # the hold they add is what the register swaps spend on the links that the repair padded.
    set delay_only [expr {$threshold eq "delay"}]
    if {$delay_only} {
      set threshold [lindex $swap_thresholds end]
    }
    foreach step {1 2} {
      # Slack and leakage are read for the whole step before any swap and after all of them,
      # since each read after a swap would update the timing.
      set chosen {}
      foreach name $candidates {
        if {[dict exists $frozen $name]} continue
        set master [get_property [sta_inst $name] ref_name]
        if {$delay_only && ![string match HB* $master]} continue
        set next [next_master $master]
        if {$next eq "" || [cell_slack $name] < $threshold} continue
        lappend chosen $name $master $next [leakage $name]
      }
      foreach {name master next before} $chosen {
        if {![dict exists $original $name]} {
          dict set original $name $master
        }
        dict set batch $name $master
        replace_cell [sta_inst $name] $next
      }
      foreach {name master next before} $chosen {
        dict set saving $name [expr {($before - [leakage $name]) * 1e9}]
      }
      set count [expr {[llength $chosen] / 4}]

      set taken 0
      set follows 0
      while 1 {
        for {set round 1} {$round <= $swap_rounds} {incr round} {
          set mended [mend_setup [setup_misses]]
          if {$mended == 0} {
            set mended [mend_hold [hold_misses]]
          }
          incr taken $mended
          if {$mended == 0} break
        }
        if {!$follow_reference || [incr follows] > 4 || ![follow_port_reference]} break
      }
      set misses [setup_misses]
      set hold [hold_misses]
      puts $log [format "pass %d threshold %4.0f ps%s step %d: %5d swapped, %4d taken back in %d rounds,\
        %d setup and %d hold misses left, %d s" $pass $threshold [expr {$delay_only ? " delay cells" : ""}] \
        $step $count $taken $round [llength $misses] \
        [llength $hold] [expr {[clock seconds] - $started}]]
      foreach miss [concat $misses $hold] {
        lassign $miss endpoint register cells scene slack required
        puts $log [format "  left: %s %s %.2f ps, %.2f required" $scene $endpoint $slack $required]
      }
      flush $log
      set batch [dict create]
      set saving [dict create]
      set hold_tries [dict create]
    }
  }
}

# The table rates a driver at the slew that it had before the swap, so the reserve is rated
# again on the swapped layout by the ECO procedure's own code. A net short of it gets its driver
# back, or else the slowest swapped stage of its worst path.
proc write_output_timing {path} {
  set out [open $path w]
  puts $out [join {pin arrival_ps required_ps slack_ps slew_ps load_ff arrival_rise_ps arrival_fall_ps slew_rise_ps
    slew_fall_ps} \t]
  foreach pin [get_pins -hierarchical * -filter "direction == output"] {
    set figures [list [get_full_name $pin]]
    foreach property {arrival_max required_max slack_max slew_max} {
      lappend figures [get_property $pin $property]
    }
    set net [$pin net]
    lappend figures [expr {$net eq "NULL" ? "NA" : [get_property $net capacitance]}]
    foreach property {arrival_max_rise arrival_max_fall slew_max_rise slew_max_fall} {
      lappend figures [get_property $pin $property]
    }
    puts $out [join $figures \t]
  }
  close $out
}

proc restore_on_path {pin_name} {
  global original
  set driver [file dirname $pin_name]
  if {[dict exists $original $driver] && [get_property [sta_inst $driver] ref_name] ne [dict get $original $driver]} {
    replace_cell [sta_inst $driver] [dict get $original $driver]
    return 1
  }
  foreach path [find_timing_paths -path_delay max -through [get_pins $pin_name] -group_path_count 1] {
    set choice ""
    set longest 0
    foreach {name delay} [path_stages $path] {
      if {$name ne "" && [dict exists $original $name] && [get_property [sta_inst $name] ref_name] ne [dict get $original $name]
          && $delay > $longest} {
        set longest $delay
        set choice $name
      }
    }
    if {$choice ne ""} {
      replace_cell [sta_inst $choice] [dict get $original $choice]
      return 1
    }
  }
  return 0
}

set reserve_verdict ""
set reserve_restored 0
if {[dict size $reserve_cost]} {
  for {set round 1} {$round <= 6} {incr round} {
    write_verilog $reports/reserve_rated.v
    write_output_timing $reports/reserve_rated.tsv
    set status [catch {exec python3 $flow_dir/reserve.py check $reports/reserve_rated.v --timing $reports/reserve_rated.tsv \
      --guard $swap_setup_guard --unliftable $reports/reserve_unliftable.txt --report $reports/reserve_rated.rpt} output]
    set reserve_verdict [lindex [split [string trim $output] \n] end]
    puts $log "reserve rating $round: $reserve_verdict"
    flush $log
    if {!$status} break
    set rows 0
    set restored 0
    foreach line [split [read [set report [open $reports/reserve_rated.rpt]]] \n] {
      if {[string match "net\tunit\tdriver*" $line]} {
        set rows 1
        continue
      }
      if {!$rows || $line eq ""} continue
      lassign [split $line \t] net unit driver cell slack cost left
      if {$left >= $swap_setup_guard} break
      if {[restore_on_path $driver]} {
        incr restored
        continue
      }
      # with nothing of the swap's to take back, the net leaves the reserve and is listed
      lappend reserve_unliftable $driver $slack [expr {$slack - $left + $swap_setup_guard}]
      set unliftable_file [open $reports/reserve_unliftable.txt a]
      puts $unliftable_file [format "%s\t%.1f\t%.1f" $driver $slack [expr {$slack - $left + $swap_setup_guard}]]
      close $unliftable_file
      incr restored
    }
    close $report
    incr reserve_restored $restored
    if {!$restored} break
  }
}
close $log

# summary and the list of swaps, with the budgets counted from the final mean arrival
follow_port_reference
set slew [sta::max_slew_violation_count]
set capacitance [sta::max_capacitance_violation_count]
set final_leakage [total_leakage]
set moves [dict create]
set list [open $reports/vt_swap_cells.txt w]
foreach name [lsort [dict keys $original]] {
  set from [dict get $original $name]
  set to [[[$block findInst $name] getMaster] getName]
  if {$from eq $to} continue
  regexp {_ASAP7_75t_(\w+)$} $from -> old
  regexp {_ASAP7_75t_(\w+)$} $to -> new
  dict incr moves "$old $new"
  puts $list "$name $from $to"
}
close $list
set summary [open $reports/vt_swap_summary.txt w]
foreach move [lsort [dict keys $moves]] {
  puts $summary "swapped_[join $move _to_] [dict get $moves $move]"
}
puts $summary [format "leakage_ss_start_uw %.1f" $start_leakage]
puts $summary [format "leakage_ss_final_uw %.1f" $final_leakage]
dict for {kind value} $leakage_by_kind {
  puts $summary [format "leakage_ss_%s_uw %.1f %.1f" $kind [dict get $start_by_kind $kind] $value]
}
foreach scene $setup_scenes {
  puts $summary [format "setup_slack_%s_ps %.1f" $scene [worst_slack max $scene]]
}
foreach scene $scenes {
  puts $summary [format "hold_slack_%s_ps %.1f" $scene [worst_slack min $scene]]
}
dict for {reason count} $taken_by {
  puts $summary "taken_back_$reason $count"
}
dict for {zone count} $hold_zones {
  puts $summary "hold_misses_[join $zone _] $count"
}
if {[dict size $reserve_cost]} {
  set short 0
  dict for {name figures} [reserve_slacks] {
    if {[lindex $figures 0] < [lindex $figures 1]} {
      incr short
    }
  }
  puts $summary "reserve_nets [dict size $reserve_cost]"
  puts $summary "reserve_repaired_cells [expr {[llength $reserve_repaired] / 2}]"
  puts $summary "reserve_unliftable [expr {[llength $reserve_unliftable] / 3}]"
  puts $summary "reserve_restored_cells $reserve_restored"
  puts $summary "reserve_rating $reserve_verdict"
  puts $summary "reserve_short_start $reserve_short"
  puts $summary "reserve_short_final $short"
}
puts $summary "slew_violations $slew"
puts $summary "capacitance_violations $capacitance"
close $summary

# What is left must meet the guard and keep hold. The hold ECO comes after the swap and pads
# every endpoint under its target that has setup to spare, so a hold miss above that target
# is left to it.
set misses [setup_misses]
set hold [lmap miss [hold_misses] {
  if {[lindex $miss 4] >= $eco_hold_target} continue
  set miss
}]
if {[dict size $reserve_cost] && ![string match "reserve: pass*" $reserve_verdict]} {
  error "vt swap: the reserve is short after its rating, $reserve_verdict"
}
if {[llength $misses] || [llength $hold] || $slew > $start_slew || $capacitance > $start_capacitance} {
  foreach miss [concat $misses $hold] {
    puts "miss: [lindex $miss 0]"
  }
  error "vt swap: [llength $misses] setup and [llength $hold] hold misses, slew $slew, capacitance $capacitance"
}

write_db $build/6_vt.odb
write_def $build/6_vt.def
write_verilog $build/6_vt.v
