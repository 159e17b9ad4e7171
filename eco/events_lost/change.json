{
  "name": "events_lost",
  "title": "Pulse event word 1 bit 61, events lost: set when an event is dropped, shown and cleared by the next event's second word",
  "flop_groups": {
    "u_res.events_lost": "u_res\\.st_event_drop\\$"
  }
}
