source [file join [file dirname [info script]] .. corners.tcl]

if {[llength $timing_corners] != 1} {
  error "one corner a session, not $timing_corners"
}
set view $::env(VIEW)
set mode $::env(MODE)
set flat [expr {$view eq "flat"}]

proc require_file {path what} {
  if {$path eq "" || ![file isfile $path]} {
    error "no $what at '$path'"
  }
}

# netlists
require_file $::env(TILE_NETLIST) "tile netlist"
if {$flat} {
  require_file $::env(BLOCK_NETLIST) "block netlist"
  read_verilog $::env(BLOCK_NETLIST)
} else {
  require_file $::env(BLOCK_LEF) "block abstract"
  require_file $::env(BLOCK_LIB) "block timing model"
  read_lef $::env(BLOCK_LEF)
  read_liberty $::env(BLOCK_LIB)
}
read_verilog $::env(TILE_NETLIST)
link_design -hier fluorite_mpe_quad

set copies {0 1 2 3}
foreach copy $copies {
  set cell [get_cells -quiet u_mpe$copy]
  if {[llength $cell] != 1} {
    error "no copy u_mpe$copy in the tile netlist"
  }
}

# parasitics
if {$::env(TILE_SPEF) ne ""} {
  require_file $::env(TILE_SPEF) "tile parasitics"
  read_spef $::env(TILE_SPEF)
}
if {$flat} {
  require_file $::env(BLOCK_SPEF) "block parasitics"
  foreach copy $copies {
    read_spef -path u_mpe$copy $::env(BLOCK_SPEF)
  }
}

# Loaded nets without parasitics are counted. Drivers that load nothing (unused adder
# outputs inside the copies, unread inputs) are not, because no delay depends on them.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
set partial {}
set list ""
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ unannotated drivers} $line]} {
    set list unannotated
  } elseif {[regexp {^Found \d+ partially unannotated drivers} $line]} {
    set list partial
  } elseif {[string trim $line] ne "" && $list ne ""} {
    lappend $list [string trim $line]
  }
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> found_unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> found_partial]
    || $found_unannotated != [llength $unannotated] || $found_partial != [llength $partial]} {
  error "report_parasitic_annotation not understood"
}
set loaded {}
foreach name $unannotated {
  set driver [get_ports -quiet $name]
  if {![llength $driver]} {
    set driver [get_pins -quiet $name]
  }
  if {![llength $driver]} {
    lappend loaded $name
    continue
  }
  set net [get_nets -quiet -of_objects $driver]
  if {![llength $net]} {
    continue
  }
  with_output_to_variable text {report_net [get_full_name $net]}
  if {![regexp {Number of loads: (\d+)} $text -> loads] || $loads > 0} {
    lappend loaded $name
  }
}

# the delay calculation that sign-off's timer uses
if {[info exists ::env(STA_HOOK)] && $::env(STA_HOOK) ne ""} {
  source $::env(STA_HOOK)
}

# constraints, with the corner named as sign-off names it, so the block offsets are this corner's
set ::env(SIGNOFF_CORNER) [string toupper $timing_corners]
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
set ::flat_timing $flat
read_sdc $::env(SDC)

set results [open $::env(RESULTS).new w]
puts $results "session\t$view\t$mode\t$timing_corners"
puts $results "netlist\t$::env(TILE_NETLIST)"
puts $results "tile_spef\t[expr {$::env(TILE_SPEF) eq "" ? "none" : $::env(TILE_SPEF)}]"
puts $results "annotation\t[llength $loaded]\t[llength $partial]\t[llength $unannotated]"
foreach name [lrange [concat $loaded $partial] 0 9] {
  puts $results "unannotated_net\t$name"
}

foreach clock {core_clk fab_clk} {
  set outside [at_mean_arrival $clock]
  set reference [expr {[llength $outside] == 4 ? [get_full_name [lindex $outside 3]] : "clock port"}]
  puts $results "reference\t$clock\t$reference"
}

set path_report [file rootname $::env(RESULTS)].paths
file delete $path_report

# worst slack and its endpoint, "none" where no path is timed
proc worst {side arguments} {
  set least none
  set endpoint ""
  foreach path [find_timing_paths -path_delay $side {*}$arguments] {
    set slack [get_property $path slack]
    if {$least eq "none" || $slack < $least} {
      set least $slack
      set endpoint [get_full_name [get_property $path endpoint]]
    }
  }
  if {$least ne "none"} {
    set least [format %.1f $least]
  }
  return [list $least $endpoint]
}

proc figure {name args} {
  global results path_report
  lassign [worst max $args] setup setup_endpoint
  lassign [worst min $args] hold hold_endpoint
  puts $results "figure\t$name\t$setup\t$hold\t$setup_endpoint\t$hold_endpoint"
  foreach side {max min} {
    report_checks -path_delay $side {*}$args -format full_clock_expanded -digits 1 >> $path_report
  }
}

# whole row
figure row

# every port's own worst slack, for the penalties port by port
proc slack_text {value} {
  if {$value eq "" || abs($value) > 1e20} {
    return none
  }
  return [format %.1f $value]
}
foreach port [concat [all_inputs] [all_outputs]] {
  puts $results "port\t[get_full_name $port]\t[slack_text [get_property $port slack_max]]\t[slack_text [get_property $port slack_min]]"
}

# port groups
foreach copy $copies {
  set base [expr {16 * $copy}]
  figure adc${copy}_in -from [get_ports "adc${copy}_*"]
  figure ifm${copy}_in -from [get_ports "ifm${copy}_valid ifm${copy}_position[*] ifm${copy}_increment[*]"]
  figure ifm${copy}_ready -to [get_ports ifm${copy}_ready]
  figure packet${copy}_in -from [get_ports "cmd${copy}_valid cmd${copy}_data[*] res${copy}_ready"]
  figure packet${copy}_out -to [get_ports "cmd${copy}_ready res${copy}_valid res${copy}_data[*]"]
  set scan_in {}
  set scan_out {}
  for {set chain 0} {$chain < 16} {incr chain} {
    lappend scan_in [get_ports "scan_in\[[expr {$base + $chain}]\]"]
    lappend scan_out [get_ports "scan_out\[[expr {$base + $chain}]\]"]
  }
  figure scan${copy}_in -from $scan_in
  figure scan${copy}_out -to $scan_out
}
figure trace_in -from [get_ports trace_in[*]]
figure trace_out -to [get_ports trace_out[*]]
if {$mode eq "shift"} {
  figure scan_en -from [get_ports scan_en]
}

# trace bus between neighbouring copies
foreach copy [lrange $copies 0 end-1] {
  set next [expr {$copy + 1}]
  if {$flat} {
    set sources [get_cells u_mpe$copy/u_trace.stage_two*]
    set sinks [get_cells u_mpe$next/u_trace.stage_one*]
    if {[llength $sources] != 265 || [llength $sinks] != 265} {
      error "trace stages of u_mpe$copy and u_mpe$next not found: [llength $sources] and [llength $sinks] of 265"
    }
    figure trace$copy$next -from $sources -to $sinks
  } else {
    set sources [get_pins u_mpe$copy/trace_out*]
    set sinks [get_pins u_mpe$next/trace_in*]
    if {[llength $sources] != 265 || [llength $sinks] != 265} {
      error "trace pins of u_mpe$copy and u_mpe$next not found: [llength $sources] and [llength $sinks] of 265"
    }
    figure trace$copy$next -through $sources -to $sinks
  }
}

puts $results "end"
close $results
file rename -force $::env(RESULTS).new $::env(RESULTS)
