{
  "name": "error_count",
  "title": "COMMAND_ERRORS at 0x16: an 8-bit saturating count of responses with the error bit, cleared by a write",
  "flop_groups": {
    "u_cmd.command_errors": "u_cmd\\.framing_errors\\["
  }
}
