source [file join [file dirname [info script]] setup.tcl]

set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$build/3_place.odb"}]
set chain_path [expr {[info exists ::env(CHAINS)] ? $::env(CHAINS) : "$build/scan_chains.txt"}]
read_db $database
read_sdc $::env(SDC)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}
proc fail {message} { lappend ::failures $message }
proc um {value} { return [expr {$value / double($::dbu)}] }

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
if {abs($die_width / $die_height - $aspect_ratio) > 0.01} {
  fail [format "die is %.2f x %.2f um, not %.1f:1 with long edges north and south" $die_width $die_height $aspect_ratio]
}

# utilization, as sized from the netlist and as placed
set sizing [open $build/floorplan_size.txt]
set size [dict create {*}[read $sizing]]
close $sizing
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set sized [expr {([dict get $size cell_area] + [dict get $size sram_area]) / $core_area}]
if {abs($sized - $utilization) > 0.01} {
  fail [format "core sized to %.1f%% utilization, not %.0f%%" [expr {100 * $sized}] [expr {100 * $utilization}]]
}
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set placed [expr {$placed_area / $core_area}]

# SRAM row: flush south, facing pairs, bank A west of bank B, template at the east end
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend srams [list $inst [lindex [$inst getLocation] 0]]
  }
}
set srams [lmap entry [lsort -integer -index 1 $srams] {lindex $entry 0}]
if {[llength $srams] != 9} { fail "[llength $srams] SRAMs, not 9" }
set order {}
foreach inst $srams {
  set name [$inst getName]
  if {[$inst getBBox] ne "" && [[$inst getBBox] yMin] != [$core yMin]} {
    fail "SRAM $name is not flush with the south core edge"
  }
  lappend order [expr {[string match *u_prof_a* $name] ? "A" : [string match *u_prof_b* $name] ? "B" : "T"}]
  lappend orients [$inst getOrient]
}
if {[join $order ""] ne "AAAABBBBT"} { fail "SRAM row from west to east is [join $order {}], not AAAABBBBT" }
if {$orients ne {MY R0 MY R0 MY R0 MY R0 R0}} { fail "SRAM orientations are $orients" }
foreach {left right} [lrange $srams 0 7] {
  set gap [um [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]
  if {abs($gap - $pin_channel) > 0.5} {
    fail [format "pin channel between %s and %s is %.2f um" [$left getName] [$right getName] $gap]
  }
}
set template [lindex $srams end]
if {[[$template getBBox] xMax] != [$core xMax]} { fail "template SRAM is not at the east core edge" }

# keep-outs: no cell in an SRAM halo, and the trace regions hold their own flops only
lassign $macro_halo halo_x halo_y
set halos {}
foreach inst $srams {
  set box [$inst getBBox]
  lappend halos [list [expr {[$box xMin] - round($halo_x * $dbu)}] [expr {[$box yMin] - round($halo_y * $dbu)}] \
    [expr {[$box xMax] + round($halo_x * $dbu)}] [expr {[$box yMax] + round($halo_y * $dbu)}]]
}
set regions {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend regions [list [$region getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $regions] != 2} { fail "[llength $regions] trace regions, not 2" }
set in_halo 0
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach halo $halos {
    lassign $halo x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { incr in_halo }
  }
  set group [$inst getGroup]
  foreach region $regions {
    lassign $region name x0 y0 x1 y1
    set inside [expr {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1}]
    set member [expr {$group ne "NULL" && [$group getName] eq $name}]
    if {$member && !$inside} { fail "[$inst getName] lies outside its region $name" }
    if {$inside && !$member && ![string match TAP* [[$inst getMaster] getName]] && [$inst isPlaced]} {
      incr intruders
    }
  }
}
if {$in_halo} { fail "$in_halo cells in SRAM halos" }
if {$intruders} { fail "$intruders other cells in the trace regions" }
foreach region $regions fraction $trace_region_centers {
  lassign $region name x0 y0 x1 y1
  set center [expr {([um $x0] + [um $x1]) / 2 - [um [$core xMin]]}]
  if {abs($center / [um [$core dx]] - $fraction) > 0.05} {
    fail [format "region %s is centred at %.0f%% of the width" $name [expr {100 * $center / [um [$core dx]]}]]
  }
  # Repair adds the buffers that it puts in front of a region's flops to the region, so only
  # flops are counted.
  set count 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" && [[$inst getGroup] getName] eq $name && [[$inst getMaster] isSequential]} {
      incr count
    }
  }
  if {$count != $trace_width} { fail "region $name holds $count flops, not $trace_width" }
}

# pin sides
proc edge {bterm} {
  global die
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box yMin] <= [$die yMin]} { return south }
  return inside
}
set sides {
  west {core_clk core_rst_n adc_* ifm_* trace_in*}
  east {trace_out*}
  north {fab_clk fab_rst_n cmd_* res_* scan_*}
}
set packet_east 0
set scan_west [$die xMax]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set wanted ""
  dict for {side patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set wanted $side }
    }
  }
  set found [edge $bterm]
  if {$found ne $wanted} { fail "pin $name is on the $found edge, not $wanted" }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[regexp {^(cmd|res|fab)_} $name]} { set packet_east [expr {max($packet_east, [$box xMax])}] }
  if {[string match scan_* $name]} { set scan_west [expr {min($scan_west, [$box xMin])}] }
}
if {$scan_west <= $packet_east} { fail "scan pins are not east of the packet pins" }
for {set i 0} {$i < $trace_width} {incr i} {
  set in [[lindex [[$block findBTerm "trace_in\[$i\]"] getBPins] 0] getBBox]
  set out [[lindex [[$block findBTerm "trace_out\[$i\]"] getBPins] 0] getBBox]
  if {[$in yMin] != [$out yMin] || [$in yMax] != [$out yMax]} {
    fail "trace_in\[$i\] and trace_out\[$i\] are at different heights"
  }
}

# scan chains
# Repair may buffer a chain link, so a link is followed through buffers and pairs of
# inverters.
proc linked {net} {
  set reached [dict create $net 0]
  set front [list $net 0]
  for {set depth 0} {$depth < 12 && [llength $front]} {incr depth} {
    set next {}
    foreach {current parity} $front {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {![regexp {^(BUF|HB|INV)} [$master getName] -> kind]} continue
        foreach output [[$iterm getInst] getITerms] {
          if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
          set out_parity [expr {$kind eq "INV" ? 1 - $parity : $parity}]
          if {![dict exists $reached [$output getNet]]} {
            dict set reached [$output getNet] $out_parity
            lappend next [$output getNet] $out_parity
          }
        }
      }
    }
    set front $next
  }
  return [dict filter $reached value 0]
}
set chains [dict create]
set file [open $chain_path]
foreach line [split [read $file] \n] {
  if {[regexp {^chain (\d+) (\S+) (\d+) (\S+) (\S+)} $line -> index clock length in out]} {
    dict set chains $index [dict create clock $clock length $length in $in out $out flops {}]
  } elseif {[string trim $line] ne ""} {
    dict with chains $index { lappend flops [string trim $line] }
  }
}
close $file
if {[dict size $chains] != $scan_chain_count} { fail "[dict size $chains] chains, not $scan_chain_count" }
set chained [dict create]
set domain_counts [dict create]
dict for {index chain} $chains {
  set flops [dict get $chain flops]
  set clock [dict get $chain clock]
  if {[llength $flops] > $scan_chain_max} { fail "chain $index has [llength $flops] flops" }
  if {[llength $flops] != [dict get $chain length]} { fail "chain $index lists a wrong length" }
  dict incr domain_counts $clock [llength $flops]
  set nets [linked [[$block findBTerm [dict get $chain in]] getNet]]
  foreach name $flops {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { fail "chain $index: no flop $name"; break }
    if {![string match SDFH* [[$inst getMaster] getName]]} { fail "chain $index: $name is no scan flop" }
    if {![dict exists $nets [[$inst findITerm SI] getNet]]} { fail "chain $index is broken before $name"; break }
    set clocks [lmap c [get_property [get_pins $name/CLK] clocks] {get_name $c}]
    if {$clocks ne [list $clock]} { fail "chain $index on $clock holds $name clocked by $clocks" }
    dict set chained $name 1
    set nets [linked [[$inst findITerm QN] getNet]]
  }
  if {![dict exists $nets [[$block findBTerm [dict get $chain out]] getNet]]} {
    fail "chain $index does not reach [dict get $chain out]"
  }
}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $chained [$inst getName]]} {
    fail "scan flop [$inst getName] is in no chain"
  }
}
set total [tcl::mathop::+ {*}[dict values $domain_counts]]
dict for {clock count} $domain_counts {
  set used 0
  dict for {index chain} $chains { if {[dict get $chain clock] eq $clock} { incr used } }
  set share [expr {double($scan_chain_count) * $count / $total}]
  if {abs($used - $share) > 1.0 && $used > 1} { fail "$clock has $used chains for a share of [format %.1f $share]" }
}

# routing layers and supply pins
if {$min_routing_layer ne "M1" || $max_routing_layer ne "M7" || ![string match *-M7 $signal_layers]} {
  fail "routing layers are $min_routing_layer to $max_routing_layer"
}
set top_level [[[ord::get_db_tech] findLayer $max_routing_layer] getRoutingLevel]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        fail "supply wire of [$net getName] on [$layer getName]"
        break
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} { fail "pin [$bterm getName] above $max_routing_layer" }
    }
  }
}

puts [format "floorplan: sized at %.1f%%, placed at %.1f%% utilization, %d chains, %s" \
  [expr {100 * $sized}] [expr {100 * $placed}] [dict size $chains] $domain_counts]
foreach failure $failures { puts "FAIL $failure" }
if {[llength $failures]} { error "[llength $failures] floorplan and scan checks failed" }
puts "floorplan and scan targets met"
