{
  "name": "error_count",
  "title": "COMMAND_ERRORS at 0x16: an 8-bit saturating count of responses with the error bit, cleared by a write",
  "flop_group": "u_cmd\\.framing_errors\\["
}
