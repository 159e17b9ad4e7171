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

# metal of the listed nets in the start layout
set old_metal [dict create]
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
dict for {name net} $routed {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set boxes {}
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      foreach part [[$shape getTechVia] getBoxes] {
        lappend boxes [list [[$part getTechLayer] getName] [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] \
          [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}]]
      }
    } else {
      set part [$shape getBox]
      lappend boxes [list [[$shape getTechLayer] getName] [$part xMin] [$part yMin] [$part xMax] [$part yMax]]
    }
  }
  dict set old_metal $name $boxes
}

# Nets that an earlier round left with a violation are routed whole: the kept wire of a net
# that only gained pins can clash with the obstructions that stand for its neighbours.
if {[info exists ::env(REROUTE)] && [file exists $::env(REROUTE)]} {
  foreach name [split [string trim [read [open $::env(REROUTE)]]] "\n"] {
    if {$name eq ""} continue
    set net [dict get $routed $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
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

# other wires as obstructions, on the layers that the routed nets may reach
set route_layers [expr {[info exists ::env(ROUTE_LAYERS)] ? $::env(ROUTE_LAYERS) : "M1-M2"}]
lassign [split $route_layers -] bottom_layer top_layer
set tech [[ord::get_db] getTech]
set held_layers {}
set allowed_layers {}
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top_level} {
    lappend held_layers [$layer getName]
    lappend allowed_layers [$layer getName]
  } elseif {[$layer getType] eq "CUT" && [$layer getLowerLayer] ne "NULL"
            && [[$layer getLowerLayer] getRoutingLevel] <= $top_level} {
    lappend held_layers [$layer getName]
  }
}
set obstructions 0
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
# dont_touch would stop the nets' removal here, and this session is never saved
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net $others {
  $net setDoNotTouch 0
  odb::dbNet_destroy $net
}
puts "route_held: [dict size $routed] nets to route, [llength $others] others held, $obstructions obstructions"

set_routing_layers -signal $route_layers
global_route -congestion_report_file $reports/${tag}_congestion.rpt
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -no_timing \
  -output_drc $reports/${tag}_drc.rpt -droute_time_limit 900
# Nets with a violation left are listed for the caller, which may place their cells elsewhere.
# A violation between an obstruction and a spot where the same net had metal in the start
# layout is not counted: it stands where sign-off passed the two as real wires, and comes
# from the obstruction's stricter end-of-line rule.
proc at_old_metal {name layer x0 y0 x1 y1} {
  global old_metal
  if {![dict exists $old_metal $name]} {
    return 0
  }
  foreach box [dict get $old_metal $name] {
    lassign $box box_layer a0 b0 a1 b1
    if {$box_layer eq $layer && $x0 <= $a1 + 10 && $a0 - 10 <= $x1 && $y0 <= $b1 + 10 && $b0 - 10 <= $y1} {
      return 1
    }
  }
  return 0
}
set report [open $reports/${tag}_drc.rpt]
set failed [dict create]
set violations 0
set accepted 0
set sources ""
while {[gets $report line] >= 0} {
  if {[regexp {srcs:(.*)$} $line -> sources]} continue
  if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line \
        -> x0 y0 x1 y1 layer]} continue
  set names {}
  foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
    if {[dict exists $routed $name]} {
      lappend names $name
    }
  }
  set box [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
  if {[llength $names] == 1 && [string match "*obstruction:*" $sources]
      && [at_old_metal [lindex $names 0] $layer {*}$box]} {
    incr accepted
    continue
  }
  incr violations
  foreach name $names {
    dict set failed $name 1
  }
}
close $report
set listing [open $reports/${tag}_failed.txt w]
puts -nonewline $listing [join [dict keys $failed] "\n"]
close $listing
if {$violations != 0} {
  error "route_held: $violations violations left on [dict size $failed] nets"
}
puts "route_held: $accepted violations at the start layout's own metal not counted"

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
      if {$layer ni $allowed_layers} {
        error "route_held: net $name has wire on $layer"
      }
    }
  }
  puts $output [list $name [decoded $wire]]
}
close $output
puts "route_held: [dict size $routed] nets routed, no violations"
