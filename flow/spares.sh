#!/bin/sh
# Spare groups on the routed layout: placement, then their tie nets routed in a scratch session
# with every other wire held. A group whose tie nets leave a violation is placed again elsewhere,
# for up to ten rounds.
set -eu
build=$BUILD_DIR
rm -f "$build/spare_avoid.txt" "$build/8_spares_placed.odb" "$build/spare_wires.txt"
round=1
while :; do
  echo "spares: round $round"
  $PNR_RUN flow/spares.tcl > "$build/logs/spares_place_$round.log" 2>&1 \
    || { tail -5 "$build/logs/spares_place_$round.log"; exit 1; }
  # Tie nets run on M2 and M3 and reach their pins by vias, as every other net does. The router
  # sees a pin's M1 but not the V0 under it, and its M1 jogs across the A1 contact of an AOI22
  # broke V0.M1.AUX.3 in runs R25 and R26. M2 alone leaves global routing no vertical layer.
  if env DATABASE="$build/8_spares_placed.odb" NETS="$build/spare_nets.txt" WIRES="$build/spare_wires.txt" \
      ROUTE_TAG=spares ROUTE_LAYERS=M2-M3 $PNR_RUN flow/route_held.tcl > "$build/logs/spares_route_$round.log" 2>&1; then
    break
  fi
  grep "route_held:" "$build/logs/spares_route_$round.log" | tail -1
  test -s "$build/reports/spares_failed.txt" || { tail -5 "$build/logs/spares_route_$round.log"; exit 1; }
  if [ $round -ge 10 ]; then
    echo "spares: tie nets still not routed after $round rounds"
    exit 1
  fi
  python3 flow/spare_avoid.py "$build/spares.txt" "$build/reports/spares_failed.txt" >> "$build/spare_avoid.txt"
  round=$((round + 1))
done
grep "route_held:" "$build/logs/spares_route_$round.log" | tail -1

env DATABASE="$build/8_spares_placed.odb" WIRES="$build/spare_wires.txt" STAGE=8_spares \
  $PNR_RUN flow/apply_wires.tcl > "$build/logs/spares_apply.log" 2>&1 \
  || { tail -5 "$build/logs/spares_apply.log"; exit 1; }
sh flow/spares_held.sh "$build/7_eco.def" "$build/8_spares.def" "$build/spare_nets.txt" \
  "$build/reports/spares_held.txt"
cat "$build/reports/spares_summary.txt"
