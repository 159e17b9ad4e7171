source [file join [file dirname [info script]] setup.tcl]

# The wires that route_held.tcl wrote go into the real database op by op. No other wire changes.
read_db $::env(DATABASE)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

set count 0
set input [open $::env(WIRES)]
while {[gets $input line] >= 0} {
  lassign $line name ops
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "apply_wires: no net $name"
  }
  # a net that kept its wire in the scratch session comes back whole, with its new branches
  if {[$net getWire] ne "NULL"} {
    if {![info exists ::env(REPLACE)]} {
      error "apply_wires: net $name already has a wire"
    }
    odb::dbWire_destroy [$net getWire]
  }
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set junctions [dict create]
  foreach op $ops {
    switch -- [lindex $op 0] {
      path {
        $encoder newPath [$tech findLayer [lindex $op 1]] [lindex $op 2]
      }
      junction {
        $encoder newPath [dict get $junctions [lindex $op 1]] [lindex $op 3]
      }
      point {
        lassign $op kind x y id
        dict set junctions $id [$encoder addPoint $x $y]
      }
      point_ext {
        lassign $op kind x y extension id
        dict set junctions $id [$encoder addPoint $x $y $extension]
      }
      tech_via {
        lassign $op kind via id
        dict set junctions $id [$encoder addTechVia [$tech findVia $via]]
      }
      rect {
        lassign $op kind x0 y0 x1 y1
        $encoder addRect $x0 $y0 $x1 $y1
      }
      iterm {
        lassign $op kind inst pin
        $encoder addITerm [[$block findInst $inst] findITerm $pin]
      }
      default {
        error "apply_wires: op [lindex $op 0] is not handled"
      }
    }
  }
  $encoder end
  incr count
}
close $input
puts "apply_wires: $count wires"

set stage $::env(STAGE)
write_db $build/$stage.odb
write_def $build/$stage.def
write_verilog $build/$stage.v
