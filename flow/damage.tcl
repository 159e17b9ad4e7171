source [file join [file dirname [info script]] setup.tcl]

read_db $build/3_place.odb
set block [ord::get_db_block]

# one SRAM turned, one trace output moved to the north edge
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master && [$inst getOrient] eq "MY"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    break
  }
}
set pin [lindex [[$block findBTerm {trace_out[0]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set die [$block getDieArea]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [expr {[$die xMax] / 2}] [expr {[$die yMax] - 64}] \
  [expr {[$die xMax] / 2 + 32}] [$die yMax]

write_db $build/damaged/3_place.odb
