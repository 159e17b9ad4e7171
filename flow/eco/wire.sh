#!/bin/sh
# The plan's spares wired into a copy of the final layout, and the changed nets alone routed in
# a scratch session with every other wire held. A net left with a violation is routed whole in
# the next round, for up to three rounds.
set -eu
build=$BUILD_DIR
mkdir -p "$build/logs" "$build/reports"
rm -f "$build/eco_reroute.txt" "$build/eco_wires.txt"
python3 flow/eco/plan_tcl.py "$PLAN" "$build/plan.tcl"
env DATABASE="$BASE_DIR/final.odb" PLAN="$build/plan.tcl" CHAINS="$BASE_DIR/scan_chains.txt" \
  $PNR_RUN flow/eco/connect.tcl > "$build/logs/connect.log" 2>&1 || { tail -5 "$build/logs/connect.log"; exit 1; }

round=1
while :; do
  if env DATABASE="$build/eco_connected.odb" NETS="$build/eco_nets.txt" WIRES="$build/eco_wires.txt" ROUTE_TAG=eco \
      ROUTE_LAYERS=M1-M7 REROUTE="$build/eco_reroute.txt" $PNR_RUN flow/route_held.tcl > "$build/logs/route_$round.log" 2>&1; then
    break
  fi
  grep "route_held:" "$build/logs/route_$round.log" | tail -1
  test -s "$build/reports/eco_failed.txt" || { tail -5 "$build/logs/route_$round.log"; exit 1; }
  if [ $round -ge 3 ]; then
    echo "eco: changed nets still not routed after $round rounds"
    exit 1
  fi
  cat "$build/reports/eco_failed.txt" >> "$build/eco_reroute.txt"
  echo >> "$build/eco_reroute.txt"
  round=$((round + 1))
done
grep "route_held:" "$build/logs/route_$round.log" | tail -2

env DATABASE="$build/eco_connected.odb" WIRES="$build/eco_wires.txt" STAGE=final REPLACE=1 \
  $PNR_RUN flow/apply_wires.tcl > "$build/logs/apply.log" 2>&1 || { tail -5 "$build/logs/apply.log"; exit 1; }
python3 flow/held_nets.py "$BASE_DIR/final.def" "$build/final.def" "$build/eco_changed.txt" > "$build/reports/eco_held.txt" \
  || { cat "$build/reports/eco_held.txt"; exit 1; }
cat "$build/reports/eco_held.txt"
env DEF="$build/final.def" GDS="$build/final.gds" PLATFORM="$FLOW_HOME/platforms/asap7" \
  $PICTURE_RUN flow/final_gds.py > "$build/logs/gds.log" 2>&1 || { tail -5 "$build/logs/gds.log"; exit 1; }
