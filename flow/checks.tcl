source [file join [file dirname [info script]] setup.tcl]

set stage $::env(STAGE)
read_db $build/$stage.odb
set block [ord::get_db_block]
set failures {}

# constraints that match nothing
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::${command}_unchecked
  proc ::$command {args} [string map [list COMMAND $command] {
    set result [uplevel 1 [list ::COMMAND_unchecked {*}$args]]
    if {$result eq "" && [lsearch -exact $args -quiet] < 0} {
      lappend ::unmatched "COMMAND $args"
    }
    return $result
  }]
}
read_sdc $::env(SDC)
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ""
  rename ::${command}_unchecked ::$command
}
foreach query $unmatched {
  lappend failures "constraint matches nothing: $query"
}

# unconstrained endpoints and other timing set-up faults
# An asynchronous reset pin is bounded by set_max_delay alone, which check_setup still
# lists, so a listed port or endpoint with a timed path is taken as constrained.
source $platform/setRC.tcl
sta::redirect_string_begin
check_setup -verbose
set setup_report [string trim [sta::redirect_string_end]]
set section ""
foreach line [split $setup_report \n] {
  if {[regexp {^Warning: There (is|are) \d+ (.*)\.$} $line -> verb section]} continue
  set name [string trim $line]
  if {$name eq ""} continue
  set objects [get_ports -quiet $name]
  if {[llength $objects] == 0} { set objects [get_pins -quiet $name] }
  set bounded 0
  if {[string match "*input port* missing set_input_delay" $section]} {
    catch { set bounded [llength [find_timing_paths -path_delay max -from $objects]] }
  } elseif {[string match "unconstrained endpoint*" $section]} {
    catch { set bounded [llength [find_timing_paths -path_delay max -to $objects]] }
  }
  if {!$bounded} { lappend failures "timing set-up: $section: $name" }
}

# macros inside the core, on the grid, apart
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isPlaced]} { lappend failures "macro $name is not placed" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} { lappend failures "macro $name is off the manufacturing grid" }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# supply pins
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial]} {
      if {[incr unconnected] <= 10} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
      }
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "power grid of $net: $message"
  }
}

# reset pins reach only the first stage of a reset synchronizer, so no register
# sees a reset pin between clock edges
foreach port {core_rst_n fab_rst_n} {
  set reached [get_fanout -from [get_ports $port] -endpoints_only -flat]
  if {[llength $reached] != 2} {
    lappend failures "reset pin $port reaches [llength $reached] endpoints, not its two synchronizers"
  }
  foreach pin $reached {
    set name [get_full_name $pin]
    if {![regexp {^u_(core|fab)_rst_(core|fab)\.stage_n\[0\]\S*/D$} $name]} {
      lappend failures "reset pin $port reaches $name"
    }
  }
}

# handshake outputs come only from registers of their own clock
set clock_registers [dict create]
foreach clock {core_clk fab_clk} {
  foreach cell [all_registers -clock $clock] {
    dict set clock_registers [get_full_name $cell] $clock
  }
}
foreach {clock ports} {fab_clk {cmd_ready res_valid res_data[*]} core_clk {ifm_ready}} {
  foreach port [get_ports $ports] {
    set sources [get_fanin -to $port -startpoints_only -flat]
    if {[llength $sources] == 0} {
      lappend failures "output [get_full_name $port] has no source register"
    }
    foreach pin $sources {
      set cell [get_cells -quiet -of_objects $pin]
      set source [expr {$cell eq "" ? "" : [get_full_name $cell]}]
      if {$source eq "" || ![dict exists $clock_registers $source] ||
          [dict get $clock_registers $source] ne $clock} {
        lappend failures "output [get_full_name $port] depends on [get_full_name $pin], not only on $clock registers"
      }
    }
  }
}

foreach failure $failures { puts "FAIL $failure" }
if {[llength $failures]} {
  error "$stage: [llength $failures] checks failed"
}
puts "$stage: constraints, endpoints, macros, supplies, reset pins and handshake outputs pass"
