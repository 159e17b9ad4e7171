# Every flop outside the synchronizer wrappers becomes a scan flop. The scan flop has
# only QN, as the plain flop does, so the function keeps its polarity.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# synchronizers, by module where the netlist keeps them, else by instance name
set keep_out [dict create]
foreach mod_inst [$block getModInsts] {
  set module [[$mod_inst getMaster] getName]
  foreach pattern $scan_keep_out_modules {
    if {[string match $pattern* $module]} {
      foreach inst [[$mod_inst getMaster] getLeafInsts] { dict set keep_out [$inst getName] 1 }
    }
  }
}
if {[dict size $keep_out] == 0} {
  foreach inst [$block getInsts] {
    foreach pattern $scan_keep_out_instances {
      if {[string match $pattern [$inst getName]]} { dict set keep_out [$inst getName] 1 }
    }
  }
}

set swapped 0
set kept 0
set strays {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(\w+?)_(ASAP7_75t_\w+)$} $master_name -> cell suffix]} continue
  set sequential [expr {[regexp {^(DFF|DHL|DLL|SDF)} $cell]}]
  if {!$sequential || [string match SDF* $cell]} continue
  if {[dict exists $keep_out [$inst getName]]} {
    incr kept
    continue
  }
  if {![dict exists $scan_flop_map $cell]} {
    lappend strays "[$inst getName] ($master_name)"
    continue
  }
  set scan_master [$db findMaster [dict get $scan_flop_map $cell]_$suffix]
  set name [$inst getName]
  set group [$inst getGroup]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable
  if {$group ne "NULL"} { $group addInst $inst }
  incr swapped
}
if {[llength $strays]} {
  error "flops without a scan twin outside the synchronizers: [join [lrange $strays 0 9] {, }]"
}
puts "scan: $swapped flops swapped, $kept synchronizer flops kept"
