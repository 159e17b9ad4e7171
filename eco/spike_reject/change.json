{
  "name": "spike_reject",
  "title": "CTRL bit 2, SPIKE_REJECT: a pulse that held only its starting valid sample is not reported as an event",
  "flop_group": "u_cmd\\.cfg_event_en"
}
