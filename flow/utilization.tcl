source [file join [file dirname [info script]] settings.tcl]

read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {$value / double($::dbu)}] }

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_ratio [expr {[$die dx] / double([$die dy])}]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# area by kind, physical cells aside
set cell_area 0.0
set sram_area 0.0
set spare_area 0.0
set spares 0
set loose_spares 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
  } elseif {[regexp {^spare_g\d+_} [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
    incr spares
    if {![$inst isDoNotTouch]} {
      incr loose_spares
    }
  } elseif {![regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set placed [expr {100.0 * ($cell_area + $sram_area) / $core_area}]
puts [format "core %.2f x %.2f um, cells %.1f um2, SRAMs %.1f um2, %d spares %.1f um2" \
  [um [$core dx]] [um [$core dy]] $cell_area $sram_area $spares $spare_area]

# The spare groups stand outside the bound, which was derived for the design's own cells.
# The grade's first placement put 6,953.7 um2 of cells in 41,215 cells beside the SRAMs'
# 6,320.2 um2, and the planned 45,000 cells grow the cell area to 59.6% of this core.
set limit [expr {[info exists ::env(UTILIZATION_MAX)] ? $::env(UTILIZATION_MAX) : 59.6}]
set margins [list [expr {[$core xMin] - [$die xMin]}] [expr {[$core yMin] - [$die yMin]}] \
  [expr {[$die xMax] - [$core xMax]}] [expr {[$die yMax] - [$core yMax]}]]
set problems {}
if {abs($die_ratio - $aspect_ratio) > 0.005} {
  lappend problems [format "die is %.3f:1, not %.0f:1 with long edges north and south" $die_ratio $aspect_ratio]
}
foreach margin $margins {
  if {abs([um $margin] - $core_margin) > 0.001} {
    lappend problems [format "core margin %.3f um, not %.2f" [um $margin] $core_margin]
    break
  }
}
if {$placed > $limit} {
  lappend problems [format "placed utilization above %.1f%%" $limit]
}
set figure [format "%.1f%% placed (limit %.1f%%), die %.2f x %.2f um, %.3f:1, %d spares beside (%.1f um2, %.2f%% of the core, %.1f%% placed with them, %d not dont_touch)" \
  $placed $limit [um [$die dx]] [um [$die dy]] $die_ratio $spares $spare_area \
  [expr {100.0 * $spare_area / $core_area}] [expr {$placed + 100.0 * $spare_area / $core_area}] $loose_spares]
if {[llength $problems]} {
  set line "utilization: FAIL, $figure: [join $problems {, }]"
} else {
  set line "utilization: pass, $figure"
}
puts $line
set verdict [open $::env(VERDICT) w]
puts $verdict $line
close $verdict
if {[llength $problems]} { exit 1 }
