source [file join [file dirname [info script]] corners.tcl]

set ::clock_tree_built 1
read_db $::env(DATABASE)
if {[[ord::get_db] findMaster INVx1_ASAP7_75t_R] eq "NULL"} {
  read_lef -library $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef
}
read_sdc $::env(SDC)
read_spef $::env(SPEF)

# the slowest LVT or SLVT stage of the worst path, a full adder if there is one
set path [lindex [find_timing_paths -path_delay max -sort_by_slack] 0]
set endpoint [get_full_name [get_property $path endpoint]]
set before [get_property $path slack]
set choice ""
set best_delay -1
set best_adder 0
set previous ""
foreach point [get_property $path points] {
  set pin [get_property $point pin]
  set arrival [get_property $point arrival]
  if {$previous ne "" && [get_property $pin direction] eq "output"} {
    set inst [get_cells -of_objects $pin]
    set master [get_property $inst ref_name]
    set delay [expr {$arrival - $previous}]
    set adder [string match FA* $master]
    if {[regsub {_ASAP7_75t_S?L$} $master _ASAP7_75t_R twin] && [llength [get_lib_cells -quiet */$twin]]
        && ($adder > $best_adder || ($adder == $best_adder && $delay > $best_delay))} {
      set choice $inst
      set from $master
      set to $twin
      set best_delay $delay
      set best_adder $adder
    }
  }
  set previous $arrival
}
if {$choice eq ""} {
  error "no LVT or SLVT cell with an RVT twin on the worst path to $endpoint"
}

replace_cell $choice $to
set after [get_property [lindex [find_timing_paths -path_delay max -to [get_property $path endpoint]] 0] slack]
puts [format "damage: %s from %s to %s (stage delay %.1f ps) on the worst path to %s, slack %+.1f to %+.1f ps" \
  [get_full_name $choice] $from $to $best_delay $endpoint $before $after]
write_db $::env(DAMAGED)
