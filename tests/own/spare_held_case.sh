#!/bin/sh
# The spare stage's last step (flow/spares_held.sh) on small written layouts, as the stage runs
# it: a functional net whose M2 wire ends at x = 900 in the start layout and at x = 950 in the
# final one must fail the step and be named, whether its entry comes first or last in NETS; a
# changed power rail must fail it; the same layouts unchanged, with only a listed spare tie net
# rerouted, must pass. Argument: a work folder.
set -eu
work=$1
mkdir -p "$work"
echo spare_g1_lo > "$work/listed.txt"

# layout FILE X_OF_N1 ORDER RAIL_END TIE_END
layout() {
  n1="    - n1 ( u1 A ) ( u2 Y )
      + ROUTED M2 ( 100 200 ) ( $2 * ) ;"
  n2="    - n2 ( u3 A ) ( u4 Y )
      + ROUTED M3 ( 10 20 ) ( * 80 ) ;"
  tie="    - spare_g1_lo ( spare_g1_tielo L ) ( spare_g1_nand2 A )
      + ROUTED M2 ( 300 400 ) ( $5 * ) ;"
  if [ "$3" = first ]; then body="$n1
$n2
$tie"; else body="$n2
$tie
$n1"; fi
  cat > "$1" <<END
VERSION 5.8 ;
DESIGN case ;
SPECIALNETS 1 ;
    - VDD ( * VDD )
      + ROUTED M1 36 + SHAPE FOLLOWPIN ( 0 0 ) ( $4 0 ) ;
END SPECIALNETS
NETS 3 ;
$body
END NETS
END DESIGN
END
}

failed=0
# expect NAME WANTED_STATUS NAMED START FINAL
expect() {
  status=0
  (sh flow/spares_held.sh "$4" "$5" "$work/listed.txt" "$work/$1.rpt") > "$work/$1.log" 2>&1 || status=$?
  if [ "$2" = fail ] && [ "$status" != 0 ] && grep -qx "  $3" "$work/$1.rpt"; then
    echo "  $1: fails and names $3"
  elif [ "$2" = pass ] && [ "$status" = 0 ]; then
    echo "  $1: passes"
  else
    echo "  $1: WRONG (exit $status, wanted $2)"; cat "$work/$1.log"; failed=1
  fi
}

for order in first last; do
  layout "$work/start_$order.def" 900 $order 1000 500
  layout "$work/moved_$order.def" 950 $order 1000 500
  expect "net-moved-$order" fail n1 "$work/start_$order.def" "$work/moved_$order.def"
done
layout "$work/rail.def" 900 last 1200 500
expect rail-moved fail VDD "$work/start_last.def" "$work/rail.def"
layout "$work/tie.def" 900 last 1000 560
expect tie-rerouted pass - "$work/start_last.def" "$work/tie.def"

if [ $failed = 0 ]; then echo "spare-held-case: pass, the stage's step fails on each changed net and passes the rerouted tie net"
else echo "spare-held-case: FAIL"; exit 1; fi
