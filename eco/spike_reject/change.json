{
  "name": "spike_reject",
  "title": "CTRL bit 2, SPIKE_REJECT: a pulse that held only its starting valid sample is not reported as an event",
  "flop_groups": {
    "u_cmd.cfg_spike_reject": "u_cmd\\.cfg_(event|acc)_en\\$",
    "u_frontend.pair_spike_reject": "u_frontend\\.pair_event_en\\$",
    "u_frontend.base_spike_reject": "u_frontend\\.base_event_en\\$",
    "u_frontend.sample_spike_reject": "u_frontend\\.sample_event_en\\$",
    "u_frontend.pulse_held": "u_frontend\\.in_pulse\\$"
  },
  "refuse_clocks": {
    "clknet_leaf_147_core_clk": "with the CTRL bit's flop on it the patched layout put u_binacc.run_sum[9] to u_binacc.queue_data[170] at +28.9 ps at SS, where the plan estimated +31.0 ps"
  }
}
