source [file join [file dirname [info script]] setup.tcl]

read_db $build/7_eco.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $build/reports
file mkdir $reports

# group contents: role, master, tie net of every input
set group_cells {
  sdfh0 SDFHx1_ASAP7_75t_R   lo
  xor2  XOR2xp5_ASAP7_75t_R  lo
  aoi22 AOI22xp5_ASAP7_75t_R lo
  nor0  NOR2xp33_ASAP7_75t_R lo
  inv0  INVx1_ASAP7_75t_R    lo
  hb0   HB1xp67_ASAP7_75t_R  lo
  buf   BUFx2_ASAP7_75t_R    lo
  tielo TIELOx1_ASAP7_75t_R  {}
  nand0 NAND2xp5_ASAP7_75t_R lo
  tiehi TIEHIx1_ASAP7_75t_R  {}
  nand1 NAND2x2_ASAP7_75t_L  lo
  hb1   HB1xp67_ASAP7_75t_R  lo
  inv1  INVx2_ASAP7_75t_L    lo
  nor1  NOR2xp33_ASAP7_75t_R lo
  oai22 OAI22xp5_ASAP7_75t_R lo
  xnor2 XNOR2xp5_ASAP7_75t_R lo
  sdfh1 SDFHx1_ASAP7_75t_R   lo
}
foreach {role master tie} $group_cells {
  if {[[ord::get_db] findMaster $master] eq "NULL"} {
    error "spares: no master $master"
  }
}

proc is_fill {inst} {
  return [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]
}

# The room kept for the accumulator's groups since the floorplan is given back here.
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
  }
}

# free sites
# Every row keeps a list of the spans that cells other than fill occupy. Fences stay out, since
# a spare inside one would not belong to its group.
set core [$block getCoreArea]
set row_height 270
set site_width 54
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set occupied [dict create]
proc occupy {x0 y0 x1 y1} {
  global occupied row_height
  dict for {y spans} $::rows {
    if {$y + $row_height <= $y0 || $y >= $y1} continue
    dict lappend occupied $y [list $x0 $x1]
  }
}
set srams {}
foreach inst [$block getInsts] {
  if {[is_fill $inst]} continue
  set box [$inst getBBox]
  occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  if {[[$inst getMaster] isBlock]} {
    lappend srams $box
  }
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

proc free_spans {y} {
  global rows occupied
  set taken [lsort -integer -index 0 [expr {[dict exists $occupied $y] ? [dict get $occupied $y] : {}}]]
  set spans {}
  foreach segment [dict get $rows $y] {
    lassign $segment start end orient
    set x $start
    foreach span $taken {
      lassign $span a b
      if {$b <= $x || $a >= $end} continue
      if {$a > $x} {
        lappend spans [list $x $a $orient]
      }
      set x [expr {max($x, $b)}]
    }
    if {$x < $end} {
      lappend spans [list $x $end $orient]
    }
  }
  return $spans
}

# group places
# A grid of 9 columns by 4 rows over the standard-cell area above the SRAM row keeps every cell
# there within 12.1 + 7.9 um of a group's place, which leaves 5 um for a group to move to free
# sites and still reach 25 um. In the SRAM row, every gap between SRAMs that holds
# rows of cells gets two groups: a pin channel a quarter of the row's height from its ends, and
# the bin accumulator's gap, 22.6 um wide, in the room that the floorplan kept at 0.19 and 0.64
# of the height, which puts the upper group in reach of the gap's top, whose cells the grid
# above also reaches.
set sram_top 0
foreach box $srams {
  set sram_top [expr {max($sram_top, [$box yMax])}]
}
set upper_bottom [expr {$sram_top + 1080}]
set columns 9
set grid_rows 4
set targets {}
for {set j 0} {$j < $grid_rows} {incr j} {
  for {set i 0} {$i < $columns} {incr i} {
    set x [expr {[$core xMin] + ($i + 0.5) * ([$core xMax] - [$core xMin]) / $columns}]
    set y [expr {$upper_bottom + ($j + 0.5) * ([$core yMax] - $upper_bottom) / $grid_rows}]
    lappend targets [list [expr {round($x)}] [expr {round($y)}] upper]
  }
}
set sram_spans {}
foreach box $srams {
  lappend sram_spans [list [$box xMin] [$box xMax]]
}
set sram_spans [lsort -integer -index 0 $sram_spans]
set channel_min 4000
set previous [$core xMin]
set channel 0
foreach span [concat $sram_spans [list [list [$core xMax] [$core xMax]]]] {
  lassign $span a b
  if {$a - $previous >= $channel_min} {
    incr channel
    set x [expr {($previous + $a) / 2}]
    set name [expr {$a - $previous >= 14000 ? "accumulator" : "channel$channel"}]
    foreach share {0.25 0.75} {
      set y [expr {round([$core yMin] + $share * ($sram_top - [$core yMin]))}]
      if {$name eq "accumulator"} {
        set share [lindex $spare_gap_shares [expr {$share > 0.5}]]
        set rows_up [expr {round($share * ($sram_top - [$core yMin]) / $row_height / 2) * 2}]
        set y [expr {[$core yMin] + ($rows_up + 1) * $row_height}]
      }
      lappend targets [list $x $y $name]
    }
  }
  set previous [expr {max($previous, $b)}]
}

# M2 in use along each row
# Power rails run on M1 and M2 along every row edge, so a tie net cannot leave its row on the two
# lowest layers. Each tie net therefore stays in one row, where the existing wire leaves M2
# tracks free, and changes track on M3.
set bin_width 540
set m2_use [dict create]
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
set m2_boxes [dict create]
proc use_m2 {x0 y0 x1 y1} {
  global m2_use m2_boxes bin_width row_height core
  set first [expr {([$core yMin] > $y0) ? 0 : ($y0 - [$core yMin]) / $row_height}]
  set last [expr {($y1 - 1 - [$core yMin]) / $row_height}]
  for {set row $first} {$row <= $last} {incr row} {
    for {set bin [expr {$x0 / $bin_width}]} {$bin * $bin_width < $x1} {incr bin} {
      dict lappend m2_boxes $row,$bin [list $x0 $y0 $x1 $y1]
    }
    for {set bin [expr {$x0 / $bin_width}]} {$bin * $bin_width < $x1} {incr bin} {
      set a [expr {max($x0, $bin * $bin_width)}]
      set b [expr {min($x1, ($bin + 1) * $bin_width)}]
      dict incr m2_use $row,$bin [expr {$b - $a}]
    }
  }
}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      foreach part [[$shape getTechVia] getBoxes] {
        if {[[$part getTechLayer] getName] eq "M2"} {
          use_m2 [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}]
        }
      }
    } elseif {[[$shape getTechLayer] getName] eq "M2"} {
      set part [$shape getBox]
      use_m2 [$part xMin] [$part yMin] [$part xMax] [$part yMax]
    }
  }
}
proc m2_in_window {y x0 x1} {
  global m2_use bin_width row_height core
  set row [expr {($y - [$core yMin]) / $row_height}]
  set total 0
  for {set bin [expr {$x0 / $bin_width}]} {$bin * $bin_width < $x1} {incr bin} {
    if {[dict exists $m2_use $row,$bin]} {
      incr total [dict get $m2_use $row,$bin]
    }
  }
  return $total
}

# group windows
# Cells go left to right in the group's order where the gaps allow, or else the widest first.
# Of the windows within 3 um of rows and 4 um along them from the group's place, the one taken
# has the least M2 in use, then the shortest span and the least distance.
set window_max 16000
set search_y 3000
set search_x 4000
set m2_weight 2.0
set extra_search 0
puts "spares: M2 use in [dict size $m2_use] bins"
# The scan flop has pins and blockages on M2, which existing wires over its site would short.
# A cell with M2 shapes therefore takes only a place where no existing M2 lies within 54 nm.
proc master_m2 {master} {
  set shapes {}
  foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getName] eq "M2"} {
      lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M2"} {
          lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  return $shapes
}
set m2_margin 54
proc clear_of_m2 {shapes x y orient} {
  global m2_boxes m2_margin row_height core
  if {$shapes eq ""} {
    return 1
  }
  global bin_width
  set row [expr {($y - [$core yMin]) / $row_height}]
  foreach shape $shapes {
    lassign $shape a0 b0 a1 b1
    if {$orient eq "MX"} {
      lassign [list [expr {$row_height - $b1}] [expr {$row_height - $b0}]] b0 b1
    }
    set a0 [expr {$x + $a0 - $m2_margin}]
    set a1 [expr {$x + $a1 + $m2_margin}]
    set b0 [expr {$y + $b0 - $m2_margin}]
    set b1 [expr {$y + $b1 + $m2_margin}]
    for {set bin [expr {$a0 / $bin_width}]} {$bin * $bin_width < $a1} {incr bin} {
      if {![dict exists $m2_boxes $row,$bin]} continue
      foreach box [dict get $m2_boxes $row,$bin] {
        lassign $box c0 d0 c1 d1
        if {$a0 < $c1 && $c0 < $a1 && $b0 < $d1 && $d0 < $b1} {
          return 0
        }
      }
    }
  }
  return 1
}
set m2_of_master [dict create]
proc master_shapes {name} {
  global m2_of_master
  if {![dict exists $m2_of_master $name]} {
    dict set m2_of_master $name [master_m2 [[ord::get_db] findMaster $name]]
  }
  return [dict get $m2_of_master $name]
}
proc first_clear {start end width shapes y orient} {
  global site_width
  for {set x $start} {$x + $width <= $end} {incr x $site_width} {
    if {[clear_of_m2 $shapes $x $y $orient]} {
      return $x
    }
  }
  return ""
}

proc pack_in_order {widths shapes y gaps} {
  set places {}
  set g 0
  foreach width $widths cell_shapes $shapes {
    while {$g < [llength $gaps]} {
      lassign [lindex $gaps $g] start end orient
      set x [first_clear $start $end $width $cell_shapes $y $orient]
      if {$x ne ""} {
        lappend places [list $x $orient]
        lset gaps $g [list [expr {$x + $width}] $end $orient]
        break
      }
      incr g
    }
    if {$g == [llength $gaps]} {
      return ""
    }
  }
  return $places
}
proc pack_group {widths shapes y x0 x1} {
  global site_width
  set gaps {}
  foreach span [free_spans $y] {
    lassign $span a b orient
    set start [expr {max($a, $x0)}]
    set start [expr {$a + (($start - $a + $site_width - 1) / $site_width) * $site_width}]
    set end [expr {min($b, $x1)}]
    if {$end > $start} {
      lappend gaps [list $start $end $orient]
    }
  }
  set ordered [pack_in_order $widths $shapes $y $gaps]
  if {$ordered ne ""} {
    return $ordered
  }
  set order [lsort -integer -decreasing -indices $widths]
  set places [lrepeat [llength $widths] ""]
  foreach index $order {
    set width [lindex $widths $index]
    set placed 0
    for {set g 0} {$g < [llength $gaps]} {incr g} {
      lassign [lindex $gaps $g] start end orient
      set x [first_clear $start $end $width [lindex $shapes $index] $y $orient]
      if {$x ne "" && $x == $start} {
        lset places $index [list $x $orient]
        lset gaps $g [list [expr {$x + $width}] $end $orient]
        set placed 1
        break
      } elseif {$x ne ""} {
        lset places $index [list $x $orient]
        lset gaps $g [list $start $x $orient]
        lappend gaps [list [expr {$x + $width}] $end $orient]
        set placed 1
        break
      }
    }
    if {!$placed} {
      return ""
    }
  }
  return $places
}
# windows where an earlier round could not route a group's tie nets
set avoid {}
if {[file exists $build/spare_avoid.txt]} {
  set avoid [split [string trim [read [open $build/spare_avoid.txt]]] "\n"]
}
proc avoided {y left right} {
  foreach entry $::avoid {
    lassign $entry row x0 x1
    if {$row == $y && $left < $x1 && $x0 < $right} {
      return 1
    }
  }
  return 0
}

proc place_group {widths shapes tx ty max_span {skip_row ""}} {
  global rows row_height window_max m2_weight
  # the search widens by 1.5 um for every window near the group that an earlier round gave up
  set widen 0
  foreach entry $::avoid {
    lassign $entry row x0 x1
    if {abs($row - $ty) < 10000 && abs(($x0 + $x1) / 2 - $tx) < 15000} {
      incr widen 1500
    }
  }
  set search_x [expr {$::search_x + $widen + $::extra_search}]
  set search_y [expr {$::search_y + $widen + $::extra_search}]
  set best ""
  set best_cost 1e18
  dict for {y segments} $rows {
    if {$y eq $skip_row} continue
    set dy [expr {abs($y + $row_height / 2 - $ty)}]
    if {$dy > $search_y} continue
    for {set x0 [expr {$tx - $search_x - $window_max / 2}]} {$x0 <= $tx + $search_x - $window_max / 2} {incr x0 270} {
      set places [pack_group $widths $shapes $y $x0 [expr {$x0 + $window_max}]]
      if {$places eq ""} continue
      set left 1e18
      set right 0
      foreach place $places width $widths {
        set left [expr {min($left, [lindex $place 0])}]
        set right [expr {max($right, [lindex $place 0] + $width)}]
      }
      if {$right - $left > $max_span || [avoided $y $left $right]} continue
      set centre [expr {($left + $right) / 2}]
      if {$::within_move && abs($centre - $tx) + $dy > $::group_move} continue
      set cost [expr {abs($centre - $tx) + $dy + ($right - $left) + $m2_weight * [m2_in_window $y $left $right]}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $y $places]
      }
    }
  }
  # The grid leaves a group 5 um to move and still reach every cell at 25 um. A place within
  # 4 um is taken where one exists, since a corner group that moved 5 um away from its corner
  # reached 25.0 um.
  if {$best eq "" && $::within_move} {
    set ::within_move 0
    set best [place_group $widths $shapes $tx $ty $max_span $skip_row]
    set ::within_move 1
  }
  return $best
}
set group_move 4000
set within_move 1

# A group takes one row where its cells fit within 8.5 um of it, and otherwise two rows (a pin
# channel's rows are 6 um long). The rails part them, so the second row gets a TIELO of its own
# (tielo2, net lo2). Long tie nets through busy rows were seen to leave violations.
set whole_span 8500
set part_span 6000
set second_part {hb1 inv1 nor1 oai22 xnor2 sdfh1}
set spares {}
set split_groups 0
set group 0
foreach target $targets {
  lassign $target tx ty region
  incr group
  set cells {}
  foreach {role master tie} $group_cells {
    lappend cells [list $role $master $tie [[[ord::get_db] findMaster $master] getWidth]]
  }
  set parts [list $cells]
  set extra_search 0
  set found [place_group [lmap cell $cells {lindex $cell 3}] [lmap cell $cells {master_shapes [lindex $cell 1]}] \
    $tx $ty $whole_span]
  if {$found ne ""} {
    set found [list $found]
  } else {
    set first {}
    set second {}
    foreach cell $cells {
      if {[lindex $cell 0] in $second_part} {
        lappend second [lreplace $cell 2 2 lo2]
      } else {
        lappend first $cell
      }
    }
    lappend second [list tielo2 TIELOx1_ASAP7_75t_R {} [[[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] getWidth]]
    set parts [list $first $second]
    set found {}
    set skip ""
    set part_y $ty
    foreach part $parts {
      # where the flops find no site clear of M2, the search widens in steps of 2 um
      set place ""
      for {set extra_search 0} {$extra_search <= 8000 && $place eq ""} {incr extra_search 2000} {
        set place [place_group [lmap cell $part {lindex $cell 3}] [lmap cell $part {master_shapes [lindex $cell 1]}] \
          $tx $part_y $part_span $skip]
      }
      if {$place eq ""} {
        error "spares: no rows for group $group near [expr {$tx / 1000.0}] [expr {$ty / 1000.0}]"
      }
      lappend found $place
      set skip [lindex $place 0]
      set part_y [expr {$skip + $row_height / 2}]
      set y [lindex $place 0]
      foreach cell $part spot [lindex $place 1] {
        dict lappend occupied $y [list [lindex $spot 0] [expr {[lindex $spot 0] + [lindex $cell 3]}]]
      }
    }
    incr split_groups
  }
  set nets [dict create]
  foreach tie {lo lo2} {
    if {$tie ne "lo2" || [llength $parts] == 2} {
      dict set nets $tie [odb::dbNet_create $block spare_g${group}_$tie]
    }
  }
  foreach part $parts place $found {
    lassign $place y spots
    foreach cell $part spot $spots {
      lassign $cell role master tie width
      lassign $spot x orient
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] spare_g${group}_$role]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      dict lappend occupied $y [list $x [expr {$x + $width}]]
      lappend spares [list $group $inst $region]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] eq "OUTPUT"} {
          switch -- $role {
            tielo {$iterm connect [dict get $nets lo]}
            tielo2 {$iterm connect [dict get $nets lo2]}
          }
        } elseif {[$mterm getIoType] eq "INPUT"} {
          $iterm connect [dict get $nets $tie]
        }
      }
    }
  }
}

# fill around the spares
# Only fill under a spare goes, and the gaps that it leaves are filled again.
set removed 0
foreach inst [$block getInsts] {
  if {![is_fill $inst]} continue
  set box [$inst getBBox]
  foreach entry $spares {
    set other [[lindex $entry 1] getBBox]
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] &&
        [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      odb::dbInst_destroy $inst
      incr removed
      break
    }
  }
}
# The Vt swap left RVT cells, and the filler placer wants fill of a gap's own flavour.
set spare_fill_cells [concat $fill_cells [string map {_L _R} [lsearch -all -inline $fill_cells *_L]]]
set before [llength [$block getInsts]]
filler_placement -prefix spare_fill_ $spare_fill_cells
set refilled [expr {[llength [$block getInsts]] - $before}]
global_connect
foreach entry $spares {
  foreach iterm [[lindex $entry 1] getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "spares: supply pin [[lindex $entry 1] getName]/[[$iterm getMTerm] getName] not connected"
    }
  }
}
check_placement -verbose

# Every spare and tie net is dont_touch from here on, so that no later step sizes, buffers or
# removes them.
foreach entry $spares {
  [lindex $entry 1] setDoNotTouch 1
}
set tie_nets [open $build/spare_nets.txt w]
foreach net [$block getNets] {
  if {[string match spare_g* [$net getName]]} {
    $net setDoNotTouch 1
    puts $tie_nets [$net getName]
  }
}
close $tie_nets

# list of the spares, with each cell's centre
set list [open $build/spares.txt w]
puts $list "group\tinstance\tmaster\tfunction\tvt\tx_um\ty_um\twidth_um"
set area 0.0
foreach entry $spares {
  lassign $entry group inst region
  set master [[$inst getMaster] getName]
  if {[regexp {^(SDFH|NAND2|NOR2|INV|AOI22|OAI22|XOR2|XNOR2|BUF|HB|TIEHI|TIELO)} $master -> function] == 0} {
    error "spares: no function for $master"
  }
  set vt [expr {[string match *_L $master] ? "LVT" : "RVT"}]
  set box [$inst getBBox]
  puts $list [format "%d\t%s\t%s\t%s\t%s\t%.3f\t%.3f\t%.3f" $group [$inst getName] $master $function $vt \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
    [expr {[$box getDX] / double($dbu)}]]
  set area [expr {$area + [$box getDX] * [$box getDY] / double($dbu * $dbu)}]
}
close $list

set summary [open $reports/spares_summary.txt w]
puts $summary "spare_groups $group"
puts $summary "spare_cells [llength $spares]"
puts $summary "spare_groups_in_two_rows $split_groups"
puts $summary [format "spare_area_um2 %.2f" $area]
puts $summary "fill_removed $removed"
puts $summary "fill_added $refilled"
close $summary

write_db $build/8_spares_placed.odb
