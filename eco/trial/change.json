{
  "name": "command_error",
  "title": "STATUS bit 7, command error: set when a response with the error bit is captured, cleared by a write of one",
  "flop_groups": {
    "u_cmd.command_error": "u_cmd\\.status_flags\\["
  }
}
