set design fluorite_mpe_quad
set block_design fluorite_mpe
set platform $::env(FLOW_HOME)/platforms/asap7
set threads 4
set vt_flavors {LVT SLVT RVT}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* SDF* ICG* DLL* DHL*}
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L
set copies {u_mpe0 u_mpe1 u_mpe2 u_mpe3}

# floorplan, derived in the plan's tile section
set block_width 222.48
set block_height 111.24
# The copies' width is a multiple of the M5 pitch, so a channel of the least width that its
# tracks need keeps every copy on the track grid, and the west margin takes the same width.
set channel_width 10.032
set west_margin 10.032
set east_margin 6.21
set south_margin 2.304
set north_margin 6.48
set block_halo 1.08
set row_height 0.27
set site_width 0.054

# the copies' trace band, from the block's pins, and the rows kept out of it between copies
set trace_band {47.504 81.296}
set trace_band_keep_out 1.08

# pins
set edge_pin_layer_vertical M5
set trace_pin_layer M6

# power grid
set rail_pitch 0.54
set strap_m6 {width 0.544 spacing 0.096}
set strap_m7 {width 0.544 spacing 0.096 per_copy 48}
set strap_m8 {width 2.0 pitch 20.0 first_vdd 5.62 rail_offset 10.0}
set feed_pitch 15.0

# routing
set signal_layers M2-M7
set clock_layers M4-M7
set max_routing_layer M7
set global_route_adjustment 0.3

# clock trees
set clock_buffer BUFx12f_ASAP7_75t_L
set port_buffer BUFx4_ASAP7_75t_L
set port_strong_buffer BUFx12f_ASAP7_75t_SL
set hold_margin 10
# The flat run reads scan_en without the clock-path credit that the models give it, about 22 ps
# of shared tree, so the shift-mode hold repair of scan_en keeps more margin.
set shift_hold_margin 50
# Hold at FF is repaired on placement wires, so it keeps room for what routing takes.
set fast_hold_margin 15
# Every picosecond that a port path of the tile takes is charged to all four copies, as the
# tile penalty in the block's constraints, so setup repair aims far past the tile's budgets. It
# sizes with LVT cells alone: with RVT it left small slow port buffers, and SLVT nearly tripled
# the tile's leakage for a few picoseconds. Hold repair may still pad with RVT cells.
set setup_margin 150
set setup_dont_use {*_ASAP7_75t_R *_ASAP7_75t_SL}
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

set fill_cells {}
foreach tag {L SL R} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$tag
  }
}
