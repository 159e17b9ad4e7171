source [file join [file dirname [info script]] setup.tcl]

read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc to_dbu {microns} { return [expr {round($microns * $::dbu)}] }
proc from_dbu {value} { return [expr {$value / double($::dbu)}] }

# one row of four copies, a channel west of each and margins on the other sides
set copy_pitch [expr {$block_width + $channel_width}]
set die_width [expr {$west_margin + 4 * $block_width + 3 * $channel_width + $east_margin}]
set die_height [expr {$south_margin + $block_height + $north_margin}]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $platform/openRoad/make_tracks.tcl
puts [format "floorplan: die %.3f x %.3f um, copy pitch %.3f um" $die_width $die_height $copy_pitch]

# copies, all R0 at the same y, so that every trace pin faces its partner
set copy_x {}
foreach name $copies {
  set index [lsearch $copies $name]
  set x [expr {$west_margin + $index * $copy_pitch}]
  lappend copy_x $x
  set inst [$block findInst $name]
  $inst setOrient R0
  $inst setLocation [to_dbu $x] [to_dbu $south_margin]
  $inst setPlacementStatus FIRM
}

# rows
# Rows stand only where the tile's cells may go: in each channel, across the north margin and
# in the east margin. Between copies they stop short of the trace band, so that no supply via
# stack lands on M6 where the bus crosses straight over.
set site_master [[lindex [$block getRows] 0] getSite]
foreach row [$block getRows] {
  odb::dbRow_destroy $row
}
set row_count 0
proc add_rows {x_low y_low x_high y_high} {
  global block site_master row_height site_width row_count
  set first [expr {int(ceil($y_low / $row_height - 1e-6))}]
  set last [expr {int(floor($y_high / $row_height + 1e-6))}]
  set x_start [expr {ceil($x_low / $site_width - 1e-6) * $site_width}]
  set sites [expr {int(floor(($x_high - $x_start) / $site_width + 1e-6))}]
  if {$sites < 1} {
    return
  }
  for {set index $first} {$index < $last} {incr index} {
    set orient [expr {$index % 2 ? "MX" : "R0"}]
    odb::dbRow_create $block row_$row_count $site_master [to_dbu $x_start] [to_dbu [expr {$index * $row_height}]] \
      $orient HORIZONTAL $sites [to_dbu $site_width]
    incr row_count
  }
}
set block_top [expr {$south_margin + $block_height}]
set band_low [expr {$south_margin + [lindex $trace_band 0] - $trace_band_keep_out}]
set band_high [expr {$south_margin + [lindex $trace_band 1] + $trace_band_keep_out}]
set edge_gap [expr {2 * $row_height}]
foreach x $copy_x {
  set west [expr {max($x - $channel_width, 0) + $block_halo}]
  set east [expr {$x - $block_halo}]
  set bottom $edge_gap
  set top [expr {$block_top + $block_halo}]
  if {$x == [lindex $copy_x 0]} {
    add_rows $west $bottom $east $top
  } else {
    add_rows $west $bottom $east $band_low
    add_rows $west $band_high $east $top
  }
}
# the north margin's M6 supply pair runs above its rows, along the die edge
set m6_pair [expr {2 * [dict get $strap_m6 width] + [dict get $strap_m6 spacing]}]
set m6_offset [expr {$die_height - $edge_gap - $m6_pair}]
add_rows $edge_gap [expr {$block_top + $block_halo}] [expr {$die_width - $edge_gap}] [expr {$m6_offset - 3 * $row_height}]
add_rows [expr {[lindex $copy_x 3] + $block_width + $block_halo}] $edge_gap [expr {$die_width - $edge_gap}] [expr {$block_top + $block_halo}]
puts "floorplan: $row_count rows"

# pins
# Each group stands at its copy: packet and scan pins straight above the copy's own, the ADC
# and interferometer pins above the channel west of the copy, the trace bus at the copies'
# trace heights, and the clocks, resets and scan enable above the west end of u_mpe2, next to
# the tile's centre.
set master [[ord::get_db] findMaster $block_design]
set pin_half 0.012
set pin_depth 0.084
proc pin_box {mterm} {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      return [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  error "pin [$mterm getName] of the copy has no shape"
}
proc track_x {x} {
  return [expr {round(($x - 0.012) / 0.048) * 0.048 + 0.012}]
}
proc place_north {port x} {
  global die_height pin_half pin_depth edge_pin_layer_vertical
  place_pin -pin_name $port -layer $edge_pin_layer_vertical -location [list [track_x $x] [expr {$die_height - $pin_depth / 2}]] \
    -pin_size [list [expr {2 * $pin_half}] $pin_depth] -force_to_die_boundary
}

set west_groups {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  lassign [pin_box $mterm] layer x_low y_low x_high y_high
  set x [from_dbu [expr {($x_low + $x_high) / 2}]]
  set y [from_dbu [expr {($y_low + $y_high) / 2}]]
  set edge [expr {$x_low == 0 ? "west" : ($y_high == [$master getHeight] ? "north" : "east")}]

  # trace bus
  if {[regexp {^trace_in\[(\d+)\]$} $name -> bit]} {
    place_pin -pin_name "trace_in\[$bit\]" -layer $trace_pin_layer -location [list 0.1 [expr {$south_margin + $y}]] \
      -pin_size {0.2 0.032} -force_to_die_boundary
    continue
  }
  if {[regexp {^trace_out\[(\d+)\]$} $name -> bit]} {
    place_pin -pin_name "trace_out\[$bit\]" -layer $trace_pin_layer -location [list [expr {$die_width - 0.1}] [expr {$south_margin + $y}]] \
      -pin_size {0.2 0.032} -force_to_die_boundary
    continue
  }

  # packet and scan pins of each copy
  if {$edge eq "north"} {
    foreach copy {0 1 2 3} x0 $copy_x {
      if {[regexp {^(cmd|res)_(.*)$} $name -> group rest]} {
        place_north "$group${copy}_$rest" [expr {$x0 + $x}]
      } elseif {[regexp {^scan_(in|out)\[(\d+)\]$} $name -> direction bit]} {
        place_north "scan_$direction\[[expr {16 * $copy + $bit}]\]" [expr {$x0 + $x}]
      }
    }
    continue
  }

  # west pins of each copy, by height
  if {[regexp {^(adc|ifm)_(.*)$} $name -> group rest]} {
    lappend west_groups [list $y $group $rest]
  }
}

# ADC and interferometer pins of each copy, in the order of the copy's own west pins
set west_groups [lsort -real -index 0 $west_groups]
set count [llength $west_groups]
foreach copy {0 1 2 3} x0 $copy_x {
  set span_high [expr {$x0 - $block_halo}]
  set span_low [expr {$copy == 0 ? $block_halo : $x0 - $copy_pitch + 212.0}]
  set step [expr {($span_high - $span_low) / $count}]
  set index 0
  foreach entry $west_groups {
    lassign $entry y group rest
    place_north "$group$copy\_$rest" [expr {$span_low + ($index + 0.5) * $step}]
    incr index
  }
}

# clocks, resets and scan enable
set index 0
foreach port {core_clk fab_clk core_rst_n fab_rst_n scan_en} {
  place_north $port [expr {[lindex $copy_x 2] + 2.0 + $index * 1.0}]
  incr index
}

# taps
tapcell -distance 20 -tapcell_master $tap_master

source [file join [file dirname [info script]] power_grid.tcl]

save_stage 2_floorplan
