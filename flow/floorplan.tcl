source [file join [file dirname [info script]] setup.tcl]

read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc to_dbu {microns} { return [expr {round($microns * $::dbu)}] }
proc snap {microns step} { return [expr {round($microns / $step) * $step}] }

# core size from the netlist
set srams {}
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master getName] eq $sram_master} {
    lappend srams $inst
    set sram_area [expr {$sram_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[llength $srams] != 9} {
  error "expected 9 instances of $sram_master, found [llength $srams]"
}
set core_area [expr {($cell_area + $sram_area) / $utilization}]

# die of aspect 2:1 around a core of that area, rows in pairs
# The rows are rounded up, so that the netlist starts at the target utilization or below it.
set site_width 0.054
set row_height 0.27
set m $core_margin
set die_height [expr {(6.0 * $m + sqrt(36.0 * $m * $m - 8.0 * (4.0 * $m * $m - $core_area))) / 4.0}]
set rows [expr {2 * int(ceil(($die_height - 2 * $m) / $row_height / 2))}]
set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + 2 * $m}]
set die_width [expr {$aspect_ratio * $die_height}]
set sites [expr {int(($die_width - 2 * $m) / $site_width)}]
set core_width [expr {$sites * $site_width}]
set core_x [expr {round(($die_width - $core_width) / 2.0 * $dbu) / double($dbu)}]
set core_y $m
set start_utilization [expr {($cell_area + $sram_area) / ($core_width * $core_height)}]
puts [format "floorplan: cells %.1f um2, SRAMs %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um, start %.2f%%" \
  $cell_area $sram_area $core_width $core_height $die_width $die_height [expr {100.0 * $start_utilization}]]
if {$start_utilization > $utilization} {
  error [format "the netlist starts at %.2f%%, above the target %.1f%%" [expr {100.0 * $start_utilization}] \
    [expr {100.0 * $utilization}]]
}

set sizing [open $build/floorplan_size.txt w]
puts $sizing [format "cell_area %.3f\nsram_area %.3f\ncore_area %.3f" $cell_area $sram_area \
  [expr {$core_width * $core_height}]]
close $sizing

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# SRAM row
# Pins sit on the west edge of an R0 SRAM, so pairs face each other as MY then R0
# around one pin channel. The template SRAM closes the row at the east core edge.
proc sram_named {pattern} {
  set found {}
  foreach inst $::srams {
    if {[string match $pattern [$inst getName]]} { lappend found $inst }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}
set bank_a [sram_named *u_prof_a*]
set bank_b [sram_named *u_prof_b*]
set template [sram_named *u_tmpl*]
if {[llength $bank_a] != 4 || [llength $bank_b] != 4 || [llength $template] != 1} {
  error "SRAM banks not found by name: A [llength $bank_a], B [llength $bank_b], template [llength $template]"
}
set sram_master_db [[lindex $srams 0] getMaster]
set sram_width [expr {[$sram_master_db getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master_db getHeight] / double($dbu)}]
lassign $macro_halo halo_x halo_y
set channel [snap $pin_channel $macro_grid]
set pair_gap [snap [expr {2 * $halo_x}] $macro_grid]
set pair_width [expr {2 * $sram_width + $channel}]
set core_right [expr {$core_x + $core_width}]

set row_width [expr {4 * $pair_width + 2 * $pair_gap + $channel + $sram_width}]
set accumulator_gap [expr {$core_width - $row_width}]
if {$accumulator_gap < $accumulator_gap_min} {
  error [format "SRAM row needs %.1f um of a %.1f um core, leaving %.1f um for the accumulator" \
    $row_width $core_width $accumulator_gap]
}

proc place_sram {inst x orient} {
  $inst setOrient $orient
  $inst setLocation [to_dbu $x] [to_dbu $::core_y]
  $inst setPlacementStatus FIRM
}
set x $core_x
foreach {left right} $bank_a {
  place_sram $left $x MY
  place_sram $right [expr {$x + $sram_width + $channel}] R0
  lappend pin_channels [expr {$x + $sram_width}]
  set x [expr {$x + $pair_width + $pair_gap}]
}
set bank_a_right [expr {$x - $pair_gap}]
set x [snap [expr {$bank_a_right + $accumulator_gap}] $macro_grid]
set bank_b_left $x
foreach {left right} $bank_b {
  place_sram $left $x MY
  place_sram $right [expr {$x + $sram_width + $channel}] R0
  lappend pin_channels [expr {$x + $sram_width}]
  set x [expr {$x + $pair_width + $pair_gap}]
}
set template_x [expr {round(($core_right - $sram_width) * $dbu) / double($dbu)}]
place_sram $template $template_x R0
lappend pin_channels [expr {$template_x - $channel}]
set sram_top [expr {$core_y + $sram_height}]

# pin channels: soft keep-outs, so that global placement leaves them to the SRAM nets
foreach left $pin_channels {
  set blockage [odb::dbBlockage_create $block [to_dbu $left] [to_dbu $core_y] \
    [to_dbu [expr {$left + $channel}]] [to_dbu $sram_top]]
  $blockage setSoft
}

# room for the spare groups of the accumulator's gap
# The placed and routed gap leaves no row with 8.5 um free, so a group put in after routing
# landed 5 um from its place and out of reach of the gap's corners. Two rows are kept empty at
# each place, and the spare stage takes the keep-out back.
set gap_centre [expr {($bank_a_right + $bank_b_left) / 2.0}]
lassign $spare_gap_room room_width room_height
foreach share $spare_gap_shares {
  set room_y [expr {$core_y + round($share * $sram_height / $row_height / 2) * 2 * $row_height}]
  odb::dbBlockage_create $block [to_dbu [expr {$gap_centre - $room_width / 2}]] [to_dbu $room_y] \
    [to_dbu [expr {$gap_centre + $room_width / 2}]] [to_dbu [expr {$room_y + $room_height}]]
}

# scan flops
set db [ord::get_db]
source [file join [file dirname [info script]] scan_swap.tcl]

# trace stages
# Stage flops are told apart by their fan-in: stage 1 is fed from trace_in.
set trace_flops [get_cells -quiet -filter "is_sequential==true" $trace_instance.*]
if {[llength $trace_flops] != 2 * $trace_width} {
  error "expected [expr {2 * $trace_width}] trace flops under $trace_instance, found [llength $trace_flops]"
}
set stage_flops {{} {}}
foreach cell $trace_flops {
  set name [get_full_name $cell]
  set data_pin [get_pins $name/D]
  set sources [get_fanin -to $data_pin -startpoints_only]
  set stage 1
  foreach source $sources {
    if {[get_property $source is_port]} { set stage 0 }
  }
  lset stage_flops $stage [concat [lindex $stage_flops $stage] [list $name]]
}
set trace_bottom [snap [expr {$sram_top + $halo_y + $trace_band_gap}] 0.064]
set trace_top [expr {$trace_bottom + $trace_width * $trace_pin_pitch}]
foreach stage {0 1} fraction $trace_region_centers {
  set count [llength [lindex $stage_flops $stage]]
  if {$count != $trace_width} { error "trace stage [expr {$stage + 1}] has $count flops" }
  set center [expr {$core_x + $fraction * $core_width}]
  set left [snap [expr {$center - $trace_region_width / 2}] $site_width]
  set name trace_stage[expr {$stage + 1}]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [to_dbu $left] [to_dbu $trace_bottom] \
    [to_dbu [expr {$left + $trace_region_width}]] [to_dbu $trace_top]
  set group [odb::dbGroup_create $region $name]
  foreach flop [lindex $stage_flops $stage] {
    $group addInst [$block findInst $flop]
  }
}

# pins
# trace_in[i] and trace_out[i] share a height so that chained copies connect straight across
set pin_layer [[ord::get_db_tech] findLayer $trace_pin_layer]
set pin_depth 0.2
set pin_thick [expr {[$pin_layer getWidth] / double($dbu)}]
# The pins sit on the M6 tracks, or the router jogs off the grid at every one of them.
set track_offset [expr {[lindex [[$block findTrackGrid $pin_layer] getGridY] 0] / double($dbu)}]
for {set i 0} {$i < $trace_width} {incr i} {
  set y [expr {$trace_bottom + $track_offset + ($i + 0.5) * $trace_pin_pitch}]
  place_pin -pin_name "trace_in\[$i\]" -layer $trace_pin_layer -location [list [expr {$pin_depth / 2}] $y] \
    -pin_size [list $pin_depth $pin_thick]
  place_pin -pin_name "trace_out\[$i\]" -layer $trace_pin_layer \
    -location [list [expr {$die_width - $pin_depth / 2}] $y] -pin_size [list $pin_depth $pin_thick]
}

set west_pins [get_ports {core_clk core_rst_n adc_* ifm_*}]
set north_packet_pins [get_ports {fab_clk fab_rst_n cmd_* res_*}]
set north_scan_pins [get_ports {scan_en scan_in* scan_out*}]
set_io_pin_constraint -pin_names $west_pins \
  -region left:[format %.3f $sram_top]-[format %.3f [expr {$core_y + $core_height}]]
lassign $packet_pin_span from to
set_io_pin_constraint -pin_names $north_packet_pins \
  -region top:[expr {$from * $die_width}]-[expr {$to * $die_width}]
lassign $scan_pin_span from to
set_io_pin_constraint -pin_names $north_scan_pins \
  -region top:[expr {$from * $die_width}]-[expr {$to * $die_width}]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $halo_x -halo_width_y $halo_y
# Short rows in the pin channels get no tap from tapcell, so each row without one gets
# one in its middle.
set tap [[ord::get_db] findMaster $tap_master]
set taps_by_row [dict create]
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap} {
    lassign [$inst getLocation] x y
    dict lappend taps_by_row $y $x
  }
}
set added_taps 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set low [$box xMin]
  set high [$box xMax]
  set covered 0
  if {[dict exists $taps_by_row [$box yMin]]} {
    foreach x [dict get $taps_by_row [$box yMin]] {
      if {$x >= $low && $x < $high} { set covered 1 }
    }
  }
  if {$covered} continue
  set site_dbu [to_dbu $site_width]
  set x [expr {$low + (($high - $low) / 2 / $site_dbu) * $site_dbu}]
  set inst [odb::dbInst_create $block $tap "TAP_CHANNEL_$added_taps"]
  $inst setOrient [$row getOrient]
  $inst setLocation $x [$box yMin]
  $inst setPlacementStatus LOCKED
  incr added_taps
}
puts "floorplan: $added_taps taps added in short rows"

# power grid
source [file join [file dirname [info script]] power_grid.tcl]

save_stage 2_floorplan
