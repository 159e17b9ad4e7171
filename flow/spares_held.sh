#!/bin/sh
# The spare stage's last step: every net of the hold ECO's layout but the spare groups' tie nets
# keeps its connections and wires, and the special nets keep theirs. The report is written to a
# file and shown, and the step's status is the check's own, so a changed net fails the stage.
# Arguments: START_DEF FINAL_DEF LISTED_NETS REPORT
set -eu
status=0
python3 flow/held_nets.py "$1" "$2" "$3" > "$4" || status=$?
cat "$4"
if [ "$status" != 0 ]; then
  echo "spares: the held-net check failed (exit $status): a net outside the spare groups changed"
  exit 1
fi
