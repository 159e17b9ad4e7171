source [file join [file dirname [info script]] setup.tcl]

# A scratch session: the router moves wires of other nets to make way even when they are fixed,
# so here every other signal net is taken out, and its wire near the nets to route stays behind
# as obstructions. Only the listed nets are routed, and their wires are written out for
# apply_wires.tcl to put into the real database.
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $build/reports
file mkdir $reports
set tag $::env(ROUTE_TAG)

set names [split [string trim [read [open $::env(NETS)]]] "\n"]
set routed [dict create]
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "route_held: no net $name"
  }
  dict set routed $name $net
}

# windows around each net's pins
set margin [expr {round(3.0 * $dbu)}]
set windows [dict create]
dict for {name net} $routed {
  set box ""
  foreach iterm [$net getITerms] {
    set inst [[$iterm getInst] getBBox]
    if {$box eq ""} {
      set box [list [$inst xMin] [$inst yMin] [$inst xMax] [$inst yMax]]
    } else {
      lassign $box x0 y0 x1 y1
      set box [list [expr {min($x0, [$inst xMin])}] [expr {min($y0, [$inst yMin])}] \
        [expr {max($x1, [$inst xMax])}] [expr {max($y1, [$inst yMax])}]]
    }
  }
  lassign $box x0 y0 x1 y1
  dict set windows $name [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] \
    [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}
proc overlaps_window {x0 y0 x1 y1} {
  dict for {name box} $::windows {
    lassign $box a0 b0 a1 b1
    if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
      return 1
    }
  }
  return 0
}

# other wires as obstructions
set held_layers {M1 V1 M2 V2}
set obstructions 0
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
proc hold_box {layer x0 y0 x1 y1} {
  global block held_layers obstructions
  if {[$layer getName] ni $held_layers || ![overlaps_window $x0 $y0 $x1 $y1]} return
  odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1
  incr obstructions
}
set others {}
foreach net [$block getNets] {
  if {[dict exists $routed [$net getName]] || [$net isSpecial]} continue
  lappend others $net
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set box [$wire getBBox]
  if {![overlaps_window [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} continue
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        error "route_held: net [$net getName] has a block via"
      }
      foreach part [$via getBoxes] {
        hold_box [$part getTechLayer] [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] \
          [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}]
      }
    } else {
      set part [$shape getBox]
      hold_box [$shape getTechLayer] [$part xMin] [$part yMin] [$part xMax] [$part yMax]
    }
  }
}
foreach net $others {
  odb::dbNet_destroy $net
}
puts "route_held: [dict size $routed] nets to route, [llength $others] others held, $obstructions obstructions"

# route on the two lowest layers
set_routing_layers -signal M1-M2
global_route -congestion_report_file $reports/${tag}_congestion.rpt
detailed_route -bottom_routing_layer M1 -top_routing_layer M2 -no_timing \
  -output_drc $reports/${tag}_drc.rpt -droute_time_limit 900
# Nets with a violation left are listed for the caller, which may place their cells elsewhere.
set report [open $reports/${tag}_drc.rpt]
set failed [dict create]
set violations 0
while {[gets $report line] >= 0} {
  if {[string match "violation type:*" $line]} {
    incr violations
  }
  foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
    if {[dict exists $routed $name]} {
      dict set failed $name 1
    }
  }
}
close $report
set listing [open $reports/${tag}_failed.txt w]
puts -nonewline $listing [join [dict keys $failed] "\n"]
close $listing
if {$violations != 0} {
  error "route_held: $violations violations left on [dict size $failed] nets"
}

# every wire inside its window, then written out op by op
proc decoded {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set ops {}
  while {1} {
    set op [$decoder next]
    switch -- $op \
      $::odb::dbWireDecoder_PATH {
        lappend ops [list path [[$decoder getLayer] getName] [$decoder getWireType]]
      } $::odb::dbWireDecoder_JUNCTION {
        lappend ops [list junction [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
      } $::odb::dbWireDecoder_POINT {
        lappend ops [list point {*}[$decoder getPoint] [$decoder getJunctionId]]
      } $::odb::dbWireDecoder_POINT_EXT {
        lappend ops [list point_ext {*}[$decoder getPoint_ext] [$decoder getJunctionId]]
      } $::odb::dbWireDecoder_TECH_VIA {
        lappend ops [list tech_via [[$decoder getTechVia] getName] [$decoder getJunctionId]]
      } $::odb::dbWireDecoder_RECT {
        lappend ops [list rect {*}[$decoder getRect]]
      } $::odb::dbWireDecoder_ITERM {
        set iterm [$decoder getITerm]
        lappend ops [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      } $::odb::dbWireDecoder_END_DECODE {
        break
      } default {
        error "route_held: wire op $op is not handled"
      }
  }
  return $ops
}
set output [open $::env(WIRES) w]
dict for {name net} $routed {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "route_held: net $name has no wire"
  }
  lassign [dict get $windows $name] a0 b0 a1 b1
  $iterator begin $wire
  while {[$iterator next $shape]} {
    set part [$shape getBox]
    if {[$part xMin] < $a0 || [$part yMin] < $b0 || [$part xMax] > $a1 || [$part yMax] > $b1} {
      error "route_held: net $name leaves its window"
    }
    if {[$shape isVia]} {
      set layers [list [[[$shape getTechVia] getBottomLayer] getName] [[[$shape getTechVia] getTopLayer] getName]]
    } else {
      set layers [list [[$shape getTechLayer] getName]]
    }
    foreach layer $layers {
      if {$layer ni {M1 M2}} {
        error "route_held: net $name has wire on $layer"
      }
    }
  }
  puts $output [list $name [decoded $wire]]
}
close $output
puts "route_held: [dict size $routed] nets routed, no violations"
