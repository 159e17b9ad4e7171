source [file join [file dirname [info script]] .. setup.tcl]

# The patch's nets routed in a scratch session, as the spare stage routes its tie nets: every
# other signal net is taken out and its wire near the nets to route stays as obstructions. The
# router is held to the layers of ROUTE_LAYERS, and a net that only gained pins keeps its wire
# on whatever layers it had, so only new metal is judged against them.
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
    error "route: no net $name"
  }
  dict set routed $name $net
}

# wires as ops, and ops back into a wire of the given type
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
        error "route: wire op $op is not handled"
      }
  }
  return $ops
}
proc encoded {net ops type} {
  global block tech
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set junctions [dict create]
  foreach op $ops {
    switch -- [lindex $op 0] {
      path { $encoder newPath [$tech findLayer [lindex $op 1]] $type }
      junction { $encoder newPath [dict get $junctions [lindex $op 1]] $type }
      point { dict set junctions [lindex $op 3] [$encoder addPoint [lindex $op 1] [lindex $op 2]] }
      point_ext { dict set junctions [lindex $op 4] [$encoder addPoint [lindex $op 1] [lindex $op 2] [lindex $op 3]] }
      tech_via { dict set junctions [lindex $op 2] [$encoder addTechVia [$tech findVia [lindex $op 1]]] }
      rect { $encoder addRect {*}[lrange $op 1 4] }
      iterm { $encoder addITerm [[$block findInst [lindex $op 1]] findITerm [lindex $op 2]] }
    }
  }
  $encoder end
}
set tech [[ord::get_db] getTech]

# metal of the listed nets in the start layout
set old_metal [dict create]
set old_boxes [dict create]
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
  dict set old_boxes $name [lsort -unique $boxes]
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

# A net that only gained pins keeps its wire: it is marked fixed, so that the router adds the new
# branches to it and does not rip it up, which would change the masks of layers far above the
# patch. The fixed type is taken off again when the wires are written out.
dict for {name net} $routed {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set ops [decoded $wire]
  odb::dbWire_destroy $wire
  encoded $net $ops FIXED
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
set route_layers $::env(ROUTE_LAYERS)
lassign [split $route_layers -] bottom_layer top_layer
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
proc hold_box {layer x0 y0 x1 y1 {apart 0}} {
  global block held_layers obstructions
  if {[$layer getName] ni $held_layers || ![overlaps_window $x0 $y0 $x1 $y1]} return
  odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1
  incr obstructions
  if {!$apart || [$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < 2 || [near_close $x0 $y0 $x1 $y1]} return
  # the tracks on either side, as boxes of their own so that the wire keeps its own outline
  set pitch [$layer getPitch]
  set width [$layer getWidth]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set middle [expr {($y0 + $y1) / 2}]
    foreach side {-1 1} {
      set centre [expr {$middle + $side * $pitch}]
      odb::dbObstruction_create $block $layer $x0 [expr {$centre - $width / 2}] $x1 [expr {$centre + $width / 2}]
    }
  } else {
    set middle [expr {($x0 + $x1) / 2}]
    foreach side {-1 1} {
      set centre [expr {$middle + $side * $pitch}]
      odb::dbObstruction_create $block $layer [expr {$centre - $width / 2}] $y0 [expr {$centre + $width / 2}] $y1
    }
  }
  incr obstructions 2
}

# The tracks beside the wires of the nets listed in APART, those of paths near the guard band, are
# held too above M1, so that no new wire runs right beside them, except within 2 um of the
# violations that an earlier round left so (CLOSE, a box a line in database units).
set apart [dict create]
if {[info exists ::env(APART)] && [file exists $::env(APART)]} {
  foreach name [split [string trim [read [open $::env(APART)]]] "\n"] {
    dict set apart $name 1
  }
}
set close_windows {}
if {[info exists ::env(CLOSE)] && [file exists $::env(CLOSE)]} {
  set reach [expr {round(2.0 * $dbu)}]
  foreach line [split [string trim [read [open $::env(CLOSE)]]] "\n"] {
    if {[llength $line] != 4} continue
    lassign $line x0 y0 x1 y1
    lappend close_windows [list [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]]
  }
}
proc near_close {x0 y0 x1 y1} {
  foreach box $::close_windows {
    lassign $box a0 b0 a1 b1
    if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
      return 1
    }
  }
  return 0
}
set others {}
foreach net [$block getNets] {
  if {[dict exists $routed [$net getName]] || [$net isSpecial]} continue
  lappend others $net
  set wide [dict exists $apart [$net getName]]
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
        error "route: net [$net getName] has a block via"
      }
      foreach part [$via getBoxes] {
        hold_box [$part getTechLayer] [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] \
          [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}] $wide
      }
    } else {
      set part [$shape getBox]
      hold_box [$shape getTechLayer] [$part xMin] [$part yMin] [$part xMax] [$part yMax] $wide
    }
  }
}
# Spots where the platform deck found new markers in an earlier round are held on the layers of
# the rule (DRC_HOLDS, a layer and a box in microns a line), because the router does not check those
# rules itself.
if {[info exists ::env(DRC_HOLDS)] && [file exists $::env(DRC_HOLDS)]} {
  foreach line [split [string trim [read [open $::env(DRC_HOLDS)]]] "\n"] {
    if {[llength $line] != 5 || [lindex $line 0] ni $held_layers} continue
    lassign [lmap value [lrange $line 1 4] {expr {round($value * $dbu)}}] x0 y0 x1 y1
    odb::dbObstruction_create $block [$tech findLayer [lindex $line 0]] $x0 $y0 $x1 $y1
    incr obstructions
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
puts "route: [dict size $routed] nets to route on $route_layers, [llength $others] others held, $obstructions obstructions,\
  [dict size $apart] nets kept apart"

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
set failed_boxes {}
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
  lappend failed_boxes $box
  foreach name $names {
    dict set failed $name 1
  }
}
close $report
set listing [open $reports/${tag}_failed.txt w]
puts -nonewline $listing [join [dict keys $failed] "\n"]
close $listing
set listing [open $reports/${tag}_failed_boxes.txt w]
puts -nonewline $listing [join $failed_boxes "\n"]
close $listing
if {$violations != 0} {
  error "route: $violations violations left on [dict size $failed] nets on $route_layers"
}
puts "route: $accepted violations at the start layout's own metal not counted"

# every wire inside its window, then written out op by op
set output [open $::env(WIRES) w]
dict for {name net} $routed {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "route: net $name has no wire"
  }
  lassign [dict get $windows $name] a0 b0 a1 b1
  set kept [expr {[dict exists $old_boxes $name] ? [dict get $old_boxes $name] : {}}]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    set part [$shape getBox]
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      lassign [$shape getViaXY] x y
      set old [expr {[llength $kept] > 0}]
      foreach box [$via getBoxes] {
        set key [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        if {[lsearch -exact -sorted $kept $key] < 0} {
          set old 0
        }
      }
    } else {
      set layers [list [[$shape getTechLayer] getName]]
      set key [list [lindex $layers 0] [$part xMin] [$part yMin] [$part xMax] [$part yMax]]
      set old [expr {[lsearch -exact -sorted $kept $key] >= 0}]
    }
    if {$old} continue
    if {[$part xMin] < $a0 || [$part yMin] < $b0 || [$part xMax] > $a1 || [$part yMax] > $b1} {
      error "route: net $name leaves its window"
    }
    foreach layer $layers {
      if {$layer ni $allowed_layers} {
        error "route: net $name has new wire on $layer"
      }
    }
  }
  set ops {}
  foreach op [decoded $wire] {
    if {[lindex $op 0] eq "path" || [lindex $op 0] eq "junction"} {
      set op [lreplace $op end end ROUTED]
    }
    lappend ops $op
  }
  puts $output [list $name $ops]
}
close $output
puts "route: [dict size $routed] nets routed on $route_layers, no violations"
