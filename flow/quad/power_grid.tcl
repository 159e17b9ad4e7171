# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The M8 straps are the chip grid's, drawn at the heights that the copies' drop check fed,
# and are the tile's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M8
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins

# M7 straps in every channel and the east margin, and every twelfth of a copy pitch across the north margin
set m7_pitch [expr {$copy_pitch / [dict get $strap_m7 per_copy]}]
set m7_pair [expr {2 * [dict get $strap_m7 width] + [dict get $strap_m7 spacing]}]
add_pdn_stripe -grid core -layer M7 -width [dict get $strap_m7 width] -spacing [dict get $strap_m7 spacing] \
  -pitch $m7_pitch -offset [expr {$west_margin - $channel_width / 2 - $m7_pair / 2}]

# one M6 pair along the north margin joins its M7 straps to those of the channels
add_pdn_stripe -grid core -layer M6 -width [dict get $strap_m6 width] -spacing [dict get $strap_m6 spacing] \
  -pitch [expr {2 * $die_height}] -offset $m6_offset

# pdngen takes a stripe's offset to its centre line
set m8_width [dict get $strap_m8 width]
foreach net {VDD VSS} shift {0 1} {
  add_pdn_stripe -grid core -layer M8 -nets $net -width $m8_width -pitch [dict get $strap_m8 pitch] \
    -offset [expr {$south_margin + [dict get $strap_m8 first_vdd] + $shift * [dict get $strap_m8 rail_offset]}]
}

# Default V6 arrays stand 34 nm apart against a 45 nm spacing rule, so the cut pitch is widened,
# in the stacks from the rails as well.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.1 0.1}

# the copies' M7 supply pins, under the M8 straps
define_pdn_grid -name copies -macro -instances $copies -halo [list $block_halo $block_halo $block_halo $block_halo]
add_pdn_connect -grid copies -layers {M7 M8} -cut_pitch {0.1 0.1}

pdngen
