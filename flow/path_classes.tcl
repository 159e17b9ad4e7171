source [file join [file dirname [info script]] corners.tcl]

# placed layouts take ideal clocks and placement wires, later ones their extraction
set stage $::env(STAGE)
set ::clock_tree_built [expr {$stage ni {2_floorplan 3_place}}]
read_db $::env(DATABASE)
read_sdc $::env(SDC)
if {!$::clock_tree_built} {
  source $platform/setRC.tcl
  estimate_parasitics -placement
} elseif {[info exists ::env(SPEF)]} {
  foreach timing_corner $timing_corners {
    read_spef -corner $timing_corner $::env(SPEF)
  }
} else {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(TABLE).spef
  foreach timing_corner $timing_corners {
    read_spef -corner $timing_corner $::env(TABLE).spef
  }
}

proc data_pins {patterns} {
  set pins {}
  foreach cell [get_cells -quiet -filter "is_sequential==true" $patterns] {
    lappend pins {*}[get_pins -quiet -of_objects $cell -filter "direction==input"]
  }
  return $pins
}

set srams [get_cells -quiet -filter "ref_name==$sram_master" *]
if {[llength $srams] != 9} {
  error "expected 9 SRAMs, found [llength $srams]"
}

# class name, then the options of find_timing_paths that select it
set classes [list \
  lane_products [list -to [data_pins {gen_lane*.partial* gen_lane*.product* gen_lane*.accumulator*}]] \
  interp_loop [list -to [data_pins $interp_loop_register*]] \
  sram_read [list -from $srams] \
  fitter [list -to [data_pins u_fitter.*]] \
  adc_in [list -from [get_ports {adc_valid adc_data[*]}]] \
  ifm_in [list -from [get_ports {ifm_valid ifm_position[*] ifm_increment[*]}]] \
  ifm_ready [list -to [get_ports ifm_ready]] \
  trace_in [list -from [get_ports trace_in[*]]] \
  trace_out [list -to [get_ports trace_out[*]]] \
  scan_in [list -from [get_ports {scan_en scan_in[*]}]] \
  scan_out [list -to [get_ports scan_out[*]]] \
  packet_in [list -from [get_ports {cmd_valid cmd_data[*] res_ready}]] \
  packet_out [list -to [get_ports {cmd_ready res_valid res_data[*]}]] \
]

set corner_name [lindex $timing_corners 0]
set table [open $::env(TABLE) w]
puts $table [format "%-14s %10s  %s" class "setup ps" "worst endpoint"]
foreach {class options} $classes {
  if {[llength [lindex $options 1]] == 0} {
    error "class $class selects nothing"
  }
  set paths [find_timing_paths -path_delay max -corner $corner_name {*}$options -group_path_count 1]
  if {[llength $paths] == 0} {
    error "class $class has no timed path"
  }
  set worst ""
  foreach path $paths {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  set slack [get_property $worst slack]
  set endpoint [get_full_name [get_property $worst endpoint]]
  puts $table [format "%-14s %+10.1f  %s" $class $slack $endpoint]
}
close $table
