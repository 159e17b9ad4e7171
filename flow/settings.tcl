set design fluorite_mpe
set platform $::env(FLOW_HOME)/platforms/asap7
set threads 4

# libraries
set corner SS
set vt_flavors {LVT SLVT}
# the leakage recovery after the hold ECO brings in RVT, so every session from there on reads all three
if {[info exists ::env(VT_FLAVORS)]} {
  set vt_flavors $::env(VT_FLAVORS)
}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* ICG* SDFL*}
set sram_master fakeram_256x64
set tap_master TAPCELL_ASAP7_75t_L
set site asap7sc7p5t

# floorplan
set utilization 0.53
set aspect_ratio 2.0
# 2.16 um is the least common multiple of the row height and the M4 pitch, so the
# south SRAM row stays on both grids
set core_margin 2.16
set macro_halo {1.08 1.08}
set pin_channel 8.0
set macro_grid 0.432
set accumulator_gap_min 14.0

# trace bus
set trace_width 265
set trace_pin_layer M6
set trace_pin_pitch 0.128
set trace_band_gap 2.16
set trace_region_width 6.48
# Each stage stands about 26 um from its pins, halfway between two columns of spare groups,
# and the middle hop crosses the block: at 1.2 GHz the port paths bind, not that hop.
set trace_region_centers {0.111 0.889}

# pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
set packet_pin_span {0.20 0.66}
set scan_pin_span {0.72 0.95}

# power grid
set rail_pitch 0.54
set strap_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set strap_m6 {width 0.288 spacing 0.096 pitch 10.8 offset 1.5}
set strap_m7 {width 0.544 spacing 0.096 pitch 10.8 offset 2.0}
set tap_distance 20

# routing
set min_routing_layer M1
set max_routing_layer M7
set signal_layers M2-M7
set clock_layers M4-M7
set global_route_adjustment 0.25

# scan
set scan_chain_count 16
set scan_chain_max 1200
set scan_keep_out_modules {mpe_reset_sync mpe_sync}
# used when the netlist is flat, so the wrappers are known only by instance name
set scan_keep_out_instances {*u_core_rst_core.* *u_fab_rst_core.* *u_fab_rst_fab.* *u_core_rst_fab.*
  *u_wr_gray_sync.* *u_rd_gray_sync.*}
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# placement
set place_density 0.60
set setup_target -45
set interp_loop_register u_interp.loop_position
set trace_instance u_trace

# clock tree
set clock_wire_layer M5
set sram_clock_advance 60
set timing_corners {ss ff}
set clock_max_skew 30
set sram_clock_cost_per_um 0.3
set sram_clock_buffer BUFx6f_ASAP7_75t_L
set sram_clock_buffer_delay 60
set sram_clock_per_net 3
set cts_setup_margin 10
set hold_margin 5
set hold_buffer_percent 10
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# routing
set layer_adjustments {}
set route_setup_margin 5
set bottom_routing_layer M2
set route_time_limit 2400
set fill_cells {}
foreach tag {L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$tag
  }
}

# hold ECO on the routed layout
set eco_hold_target 12
set eco_setup_floor 100
set eco_hold_cell HB1xp67_ASAP7_75t_L
set eco_rounds 3

# spare groups in the bin accumulator's gap: heights as shares of the SRAM row, and the room
# kept for each from the floorplan on
set spare_gap_shares {0.19 0.64}
set spare_gap_room {9.72 0.54}

# leakage recovery on the signed-off layout
set swap_flavors {LVT SLVT RVT}
set swap_steps {SL L L R}
set swap_setup_guard 31
set swap_keep {u_trace.* u_core_rst_core.* input* output*}
set swap_hold_window 6
set swap_hold_loss 3
set swap_thresholds {400 300 250 200 170 150 130 115 100 90 80 70 60 50 45 40 35}
set swap_rounds 80
set swap_passes 2
set swap_delay_cells_first 0
