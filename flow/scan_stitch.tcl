# Chains are cut from the placed flops of each clock domain in vertical slabs, and run
# through each slab one clock branch at a time, in horizontal bands of alternating
# direction. QN feeds the next SI, so every stage inverts.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {round(5.4 * $dbu)}]

# Flops are grouped by the net at their clock pin, which before the trees is the root
# net or a clock gate's output. Each chain takes the flops of a branch in one run,
# because a link between branches loses the common clock path and needs hold buffers.
set flops_by_clock [dict create]
set branch_x [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
  if {[llength $clocks] != 1} {
    error "scan flop [$inst getName] has [llength $clocks] clocks"
  }
  set net [[$inst findITerm CLK] getNet]
  set branch [$net getName]
  if {[llength [$net getBTerms]] > 0} { set branch "" }
  lassign [$inst getLocation] x y
  dict lappend flops_by_clock [get_name [lindex $clocks 0]] [list $inst $x $y $branch]
  dict lappend branch_x $branch $x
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

# serpentine through a set of flops, upward or downward
proc serpentine {members up} {
  set ordered {}
  foreach member $members {
    lassign $member inst x y
    set row [expr {$y / $::band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend ordered [list $inst $row $key]
  }
  set ordered [lsort -integer -index 2 $ordered]
  if {$up} {
    return [lsort -integer -index 1 $ordered]
  }
  return [lsort -integer -decreasing -index 1 $ordered]
}

# Ungated flops sort by their own x, and the flops behind a gate by the gate's mean x,
# so that a slab border splits at most one gated branch.
dict for {branch xs} $branch_x {
  dict set branch_x $branch [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
}

set chain_file [open $build/scan_chains.txt w]
set index 0
set changes 0
set length 0
foreach clock $clocks {
  set keyed {}
  foreach member [dict get $flops_by_clock $clock] {
    lassign $member inst x y branch
    set key [expr {$branch eq "" ? $x : [dict get $branch_x $branch]}]
    lappend keyed [list {*}$member $key]
  }
  set flops [lsort -real -index 4 [lsort -index 3 [lsort -integer -index 1 $keyed]]]
  set chains [dict get $chain_counts $clock]
  set size [expr {int(ceil(double([llength $flops]) / $chains))}]
  if {$size > $scan_chain_max} {
    error "$clock needs chains of $size flops with $chains chains"
  }
  for {set slab 0} {$slab < $chains} {incr slab} {
    set members [lrange $flops [expr {$slab * $size}] [expr {($slab + 1) * $size - 1}]]

    # one run a branch, runs ordered by height
    set runs [dict create]
    foreach member $members {
      dict lappend runs [lindex $member 3] $member
    }
    set heights {}
    dict for {branch run} $runs {
      set ys [lmap member $run {lindex $member 2}]
      lappend heights [list $branch [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]]
    }
    set ordered {}
    set up 1
    foreach entry [lsort -real -index 1 $heights] {
      lappend ordered {*}[serpentine [dict get $runs [lindex $entry 0]] $up]
      set up [expr {!$up}]
    }
    incr changes [expr {[dict size $runs] - 1}]

    set net [port_net "scan_in\[$index\]"]
    puts $chain_file "chain $index $clock [llength $ordered] scan_in\[$index\] scan_out\[$index\]"
    set previous ""
    foreach member $ordered {
      set inst [lindex $member 0]
      [$inst findITerm SI] connect $net
      set net [output_net $inst QN]
      puts $chain_file "  [$inst getName]"
      lassign [$inst getLocation] x y
      if {$previous ne ""} {
        incr length [expr {abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
      }
      set previous [list $x $y]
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
puts [format "scan: %d branch changes, %.0f um from flop to flop" $changes [expr {$length / double($dbu)}]]
