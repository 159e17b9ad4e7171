# Chains are cut from the placed flops of each clock domain in vertical slabs, and run
# through each slab in horizontal bands of alternating direction. QN feeds the next SI,
# so every stage inverts.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {round(5.4 * $dbu)}]

set flops_by_clock [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
  if {[llength $clocks] != 1} {
    error "scan flop [$inst getName] has [llength $clocks] clocks"
  }
  lassign [$inst getLocation] x y
  dict lappend flops_by_clock [get_name [lindex $clocks 0]] [list $inst $x $y]
}

set total 0
dict for {clock flops} $flops_by_clock { incr total [llength $flops] }
set clocks [lsort [dict keys $flops_by_clock]]
# chains shared out by flop count, the largest domain taking the remainder
set chain_counts [dict create]
set largest ""
foreach clock $clocks {
  set count [llength [dict get $flops_by_clock $clock]]
  set least [expr {int(ceil(double($count) / $scan_chain_max))}]
  dict set chain_counts $clock [expr {max(1, $least, round(double($scan_chain_count) * $count / $total))}]
  if {$largest eq "" || $count > [llength [dict get $flops_by_clock $largest]]} { set largest $clock }
}
set others 0
dict for {clock chains} $chain_counts {
  if {$clock ne $largest} { incr others $chains }
}
dict set chain_counts $largest [expr {$scan_chain_count - $others}]

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# the tie-off behind a scan output goes once the port is taken over
proc remove_dead_drivers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
    }
    if {$loads > 0 || $driver eq ""} break
    set upstream "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} { set upstream [$iterm getNet] }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $upstream
  }
}

set chain_file [open $build/scan_chains.txt w]
set index 0
foreach clock $clocks {
  set flops [lsort -integer -index 1 [dict get $flops_by_clock $clock]]
  set chains [dict get $chain_counts $clock]
  set size [expr {int(ceil(double([llength $flops]) / $chains))}]
  if {$size > $scan_chain_max} {
    error "$clock needs chains of $size flops with $chains chains"
  }
  for {set slab 0} {$slab < $chains} {incr slab} {
    set members [lrange $flops [expr {$slab * $size}] [expr {($slab + 1) * $size - 1}]]
    set ordered {}
    foreach member $members {
      lassign $member inst x y
      set row [expr {$y / $band}]
      set key [expr {$row % 2 ? -$x : $x}]
      lappend ordered [list $inst $row $key]
    }
    set ordered [lsort -integer -index 1 [lsort -integer -index 2 $ordered]]

    set net [port_net "scan_in\[$index\]"]
    puts $chain_file "chain $index $clock [llength $ordered] scan_in\[$index\] scan_out\[$index\]"
    foreach member $ordered {
      set inst [lindex $member 0]
      [$inst findITerm SI] connect $net
      set net [output_net $inst QN]
      puts $chain_file "  [$inst getName]"
    }
    set out [$block findBTerm "scan_out\[$index\]"]
    set old [$out getNet]
    if {$old ne "NULL"} {
      $out disconnect
      remove_dead_drivers $old
    }
    $out connect $net
    incr index
  }
}
close $chain_file
puts "scan: [join [lmap {clock count} $chain_counts {string cat "$count chains on $clock"}] {, }]"
