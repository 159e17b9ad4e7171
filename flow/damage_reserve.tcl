source [file join [file dirname [info script]] corners.tcl]

read_db $::env(DATABASE)
if {[[ord::get_db] findMaster INVx1_ASAP7_75t_R] eq "NULL"} {
  read_lef -library $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef
}

# each line names a driver and the RVT twin it takes
set swaps [open $::env(SWAPS)]
set count 0
foreach line [split [read $swaps] \n] {
  if {[string trim $line] eq ""} { continue }
  lassign [split $line \t] name master
  set inst [get_cells -quiet [string map {[ \\[ ] \\]} $name]]
  if {[llength $inst] != 1} {
    error "no single instance $name"
  }
  set from [get_property $inst ref_name]
  replace_cell $inst $master
  puts "damage: $name from $from to $master"
  incr count
}
close $swaps
if {!$count} {
  error "no driver to swap in $::env(SWAPS)"
}

write_db $::env(DAMAGED)
write_verilog $::env(DAMAGED_NETLIST)
