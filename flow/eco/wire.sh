#!/bin/sh
# The plan's spares wired into a copy of the final layout, and the changed nets alone routed in
# a scratch session with every other wire held. The router first gets the fewest layers, M1 to
# M3, and one more layer at a time only where the nets cannot be routed clean on those. A net
# left with a violation may run beside the wires kept apart near it in the next round, and is
# routed whole in the round after, three rounds to each set of layers.
set -eu
build=$BUILD_DIR
mkdir -p "$build/logs" "$build/reports"
rm -f "$build/eco_reroute.txt" "$build/eco_close.txt" "$build/eco_wires.txt" "$build/reports/eco_route_layers.txt" \
  "$build/eco_drc_holds.txt" "$build/reports/eco_drc_checks.txt"
python3 flow/eco/plan_tcl.py "$PLAN" "$build/plan.tcl"
python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1])).get("keep_apart", [])))' "$PLAN" > "$build/eco_apart.txt"
env DATABASE="$BASE_DIR/final.odb" PLAN="$build/plan.tcl" CHAINS="$BASE_DIR/scan_chains.txt" \
  $PNR_RUN flow/eco/connect.tcl > "$build/logs/connect.log" 2>&1 || { tail -5 "$build/logs/connect.log"; exit 1; }

# The platform deck then checks the new metal against the start layout (flow/eco/drc_check.py), and
# a net with a marker that the start layout lacks is treated as one that the router left with a
# violation, with the spot held in the next route, three checks in all.
for check in 1 2 3; do
  routed=
  for top in ${ROUTE_TOPS:-M3 M4 M5 M6 M7}; do
    for round in 1 2 3; do
      log="$build/logs/route_${top}_$round.log"
      if env DATABASE="$build/eco_connected.odb" NETS="$build/eco_nets.txt" WIRES="$build/eco_wires.txt" ROUTE_TAG=eco \
          ROUTE_LAYERS="M1-$top" REROUTE="$build/eco_reroute.txt" APART="$build/eco_apart.txt" CLOSE="$build/eco_close.txt" \
          DRC_HOLDS="$build/eco_drc_holds.txt" \
          $PNR_RUN flow/eco/route.tcl > "$log" 2>&1; then
        routed=$top
        echo "M1-$top round $round: $(grep 'route:' "$log" | tail -1 | sed 's/^route: //')" >> "$build/reports/eco_route_layers.txt"
        break 2
      fi
      test -s "$build/reports/eco_failed.txt" || { tail -5 "$log"; exit 1; }
      echo "M1-$top round $round: $(grep 'route:' "$log" | tail -1 | sed 's/^route: //'): $(tr '\n' ' ' < "$build/reports/eco_failed.txt")" \
        >> "$build/reports/eco_route_layers.txt"
      { cat "$build/reports/eco_failed_boxes.txt"; echo; } >> "$build/eco_close.txt"
      if [ $round -ge 2 ]; then
        { cat "$build/reports/eco_failed.txt"; echo; } >> "$build/eco_reroute.txt"
      fi
    done
  done
  cat "$build/reports/eco_route_layers.txt"
  test -n "$routed" || { echo "eco: changed nets still not routed on M1 to M7"; exit 1; }

  env DATABASE="$build/eco_connected.odb" WIRES="$build/eco_wires.txt" STAGE=final REPLACE=1 \
    $PNR_RUN flow/apply_wires.tcl > "$build/logs/apply.log" 2>&1 || { tail -5 "$build/logs/apply.log"; exit 1; }
  python3 flow/held_nets.py "$BASE_DIR/final.def" "$build/final.def" "$build/eco_changed.txt" > "$build/reports/eco_held.txt" \
    || { cat "$build/reports/eco_held.txt"; exit 1; }
  cat "$build/reports/eco_held.txt"
  env DEF="$build/final.def" GDS="$build/final.gds" PLATFORM="$FLOW_HOME/platforms/asap7" \
    $PICTURE_RUN flow/final_gds.py > "$build/logs/gds.log" 2>&1 || { tail -5 "$build/logs/gds.log"; exit 1; }

  status=0
  env GDS="$build/final.gds" BASE_GDS="$BASE_DIR/final.gds" BASE_DEF="$BASE_DIR/final.def" DECK="$FLOW_HOME/platforms/asap7/drc/asap7.lydrc" \
    WORK="$build/drc" WIRES="$build/eco_wires.txt" REPORT="$build/reports/eco_drc.txt" FAILED="$build/reports/eco_drc_failed.txt" \
    FAILED_BOXES="$build/reports/eco_drc_boxes.txt" HOLDS="$build/reports/eco_drc_holds.txt" \
    $PICTURE_RUN flow/eco/drc_check.py > "$build/logs/drc_$check.log" 2>&1 || status=$?
  cat "$build/reports/eco_drc.txt" 2>/dev/null
  test $status -le 1 || { tail -5 "$build/logs/drc_$check.log"; exit 1; }
  echo "drc check $check: $(tail -1 "$build/logs/drc_$check.log")" >> "$build/reports/eco_drc_checks.txt"
  test $status -eq 1 || break
  test $check -lt 3 || { echo "eco: new markers of the platform deck left after 3 checks"; exit 1; }
  { cat "$build/reports/eco_drc_failed.txt"; echo; } >> "$build/eco_reroute.txt"
  { cat "$build/reports/eco_drc_boxes.txt"; echo; } >> "$build/eco_close.txt"
  { cat "$build/reports/eco_drc_holds.txt"; echo; } >> "$build/eco_drc_holds.txt"
done
