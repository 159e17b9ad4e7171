source [file join [file dirname [info script]] .. setup.tcl]

# The plan's spares are wired in metal alone: pins move between nets, and no cell is added,
# moved or removed.
read_db $::env(DATABASE)
set block [ord::get_db_block]
set plan [read [open $::env(PLAN)]]

set lost [dict create]
set gained [dict create]
proc net_named {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}
# The layout keeps the netlist's escaped brackets in instance names.
proc find_inst {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "connect: no instance $name"
  }
  return $inst
}
proc attach {inst_name pin net_name} {
  global block lost gained
  set inst [find_inst $inst_name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "connect: no pin $inst_name/$pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL" && [$old getName] eq $net_name} return
  set touch_inst [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    set touch_net [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $touch_net
    dict set lost [$old getName] 1
  }
  set net [net_named $net_name]
  set touch_net [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $touch_net
  $inst setDoNotTouch $touch_inst
  dict set gained $net_name 1
}

# spares onto the patch's nets
set taken {}
set spare_inputs {}
foreach spare [dict get $plan spares] {
  set name [dict get $spare instance]
  lappend taken $name
  dict for {pin net} [dict get $spare pins] {
    # a hold delay cell takes the net that drives its endpoint now
    if {[regexp {^net_of:(.*)/([^/]+)$} $net -> inst_name pin_name]} {
      set net [[[[find_inst $inst_name] findITerm $pin_name] getNet] getName]
    }
    attach $name $pin $net
    set iterm [[find_inst $name] findITerm $pin]
    if {[$iterm isInputSignal] && ![regexp {^spare_g\d+_(lo|hi)2?$} $net] && $pin ni {CLK SE SI}} {
      lappend spare_inputs [list [find_inst $name] $pin]
    }
  }
}

# changed endpoints onto the patch's outputs
foreach endpoint [dict get $plan endpoints] {
  if {![dict exists $endpoint old_net]} continue
  lassign [split [dict get $endpoint endpoint] /] inst pin
  attach $inst $pin [dict get $endpoint net]
}

# Dead logic is cut at its outputs. An input left without a driver by that goes to the low tie
# net of the nearest spare group, so that no input floats.
set dead {}
foreach entry [dict get $plan dead] {
  set inst [find_inst [dict get $entry instance]]
  if {[[$inst getMaster] getName] ne [dict get $entry cell]} {
    error "connect: dead cell [dict get $entry instance] is [[$inst getMaster] getName], not [dict get $entry cell]"
  }
  lappend dead $inst
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      dict set lost [[$iterm getNet] getName] 1
      $iterm disconnect
    }
  }
}
proc nearest_tie {inst} {
  global block
  set box [$inst getBBox]
  set best ""
  set best_distance 1e18
  foreach net [$block getNets] {
    if {![regexp {^spare_g\d+_lo2?$} [$net getName]]} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set tie [[$iterm getInst] getBBox]
      set distance [expr {abs([$tie xMin] - [$box xMin]) + abs([$tie yMin] - [$box yMin])}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [$net getName]
      }
    }
  }
  return $best
}
set tied 0
foreach inst $dead {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    set driven 0
    if {$net ne "NULL"} {
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driven 1
        }
      }
      if {[llength [$net getBTerms]]} {
        set driven 1
      }
    }
    if {!$driven} {
      attach [$inst getName] [[$iterm getMTerm] getName] [nearest_tie $inst]
      incr tied
    }
  }
}

# The new flop joins the scan chain of its clock registers, right after the neighbour that the
# plan names: the neighbour's output now feeds the new flop, whose output feeds the next flop.
set chains [dict create]
set chain ""
foreach line [split [read [open $::env(CHAINS)]] "\n"] {
  if {[regexp {^chain (\d+) } $line -> chain]} continue
  if {[string trim $line] ne ""} {
    dict lappend chains $chain [string map {\\ ""} [string trim $line]]
  }
}
set spliced {}
set renamed {}
foreach flop [dict get $plan new_flops] {
  set spare [dict get $flop spare]
  set scan [dict get $flop scan]
  set neighbour [dict get $scan neighbour]
  set members [dict get $chains [dict get $scan chain]]
  set index [lsearch -exact $members $neighbour]
  if {$index < 0 || $index + 1 >= [llength $members]} {
    error "connect: $neighbour is not inside chain [dict get $scan chain]"
  }
  set next [lindex $members [expr {$index + 1}]]
  set from [[[find_inst $next] findITerm SI] getNet]
  set enable [[[find_inst $neighbour] findITerm SE] getNet]
  set output [[[find_inst $spare] findITerm QN] getNet]
  attach $spare SI [$from getName]
  attach $spare SE [$enable getName]
  attach $next SI [$output getName]
  lappend spliced [list [dict get $scan chain] $neighbour $spare $next]

  # The spare takes the new register's name, so that equivalence pairs it with the changed
  # RTL's register. A name is no mask change.
  set register [dict get $flop register]
  set inst [find_inst $spare]
  $inst setDoNotTouch 0
  $inst rename $register
  $inst setDoNotTouch 1
  lappend renamed [list $spare $register]
  set members [linsert $members [expr {$index + 1}] $register]
  dict set chains [dict get $scan chain] $members
}

# The chain list of the patched layout, for its scan shift check.
set output [open $build/scan_chains.txt w]
set input [open $::env(CHAINS)]
while {[gets $input line] >= 0} {
  if {[regexp {^chain (\d+) (\S+) (\d+) (.*)$} $line -> chain clock length rest]} {
    puts $output "chain $chain $clock [llength [dict get $chains $chain]] $rest"
    foreach member [dict get $chains $chain] {
      puts $output "  [string map {[ \\[ ] \\]} $member]"
    }
  }
}
close $input
close $output

# Nets that lost a pin keep no wire, since it would still touch the old pin. Nets that only
# gained pins keep theirs, and the router adds the branch.
set nets [lsort -unique [concat [dict keys $lost] [dict keys $gained]]]
set rerouted 0
foreach name [dict keys $lost] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
# A net left with a single pin, such as a tie net whose every load the patch took, needs no wire.
set routable {}
foreach name $nets {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    lappend routable $name
  }
}
set listing [open $build/eco_nets.txt w]
puts -nonewline $listing [join $routable "\n"]
close $listing
set listing [open $build/eco_changed.txt w]
puts -nonewline $listing [join $nets "\n"]
close $listing

# pins whose timing the record reports: the new flops' data and scan inputs, the scan input after
# each of them, the changed endpoints and every data input of a spare taken
set pins {}
foreach entry $renamed {
  lassign $entry spare register
  lappend pins $register/D $register/SI
}
foreach entry $spliced {
  lassign $entry chain neighbour spare next
  lappend pins [[find_inst $next] getName]/SI
}
foreach endpoint [dict get $plan endpoints] {
  if {[dict exists $endpoint old_net]} {
    lassign [split [dict get $endpoint endpoint] /] inst pin
    lappend pins [[find_inst $inst] getName]/$pin
  }
}
foreach entry $spare_inputs {
  lassign $entry inst pin
  lappend pins [$inst getName]/$pin
}
set pins [lsort -unique $pins]
set listing [open $build/eco_pins.txt w]
puts -nonewline $listing [string map {\\ ""} [join $pins "\n"]]
close $listing

set report [open $build/reports/eco_connect.txt w]
puts $report "spares_taken [llength $taken]"
puts $report "nets_changed [llength $nets]"
puts $report "nets_routed [llength $routable]"
puts $report "nets_without_wire $rerouted"
puts $report "dead_cells [llength $dead]"
puts $report "dead_inputs_tied $tied"
foreach entry $spliced {
  lassign $entry chain neighbour spare next
  puts $report "splice chain $chain: $neighbour -> $spare -> $next"
}
foreach entry $renamed {
  puts $report "renamed [lindex $entry 0] to [lindex $entry 1]"
}
close $report
write_db $build/eco_connected.odb
