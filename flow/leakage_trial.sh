#!/bin/sh
# One Vt swap on a copy of a routed layout, with the block's constraints under other tile penalties.
set -eu
work=$TRIAL_DIR/$TRIAL_NAME
rm -rf "$work"
mkdir -p "$work/constraints"
cp constraints/*.sdc "$work/constraints/"
sed -i "s/^set tile_penalty .*/set tile_penalty [dict create $TRIAL_PENALTIES]/" "$work/constraints/fluorite_mpe_func.sdc"
grep -q "^set tile_penalty \[dict create $TRIAL_PENALTIES\]" "$work/constraints/fluorite_mpe_func.sdc"
cp "$TRIAL_START" "$work/5_route.odb"
sha256sum "$TRIAL_START" > "$work/start.sha256"

# no reserve table means a swap without the reserve
reserve=""
if [ -n "${TRIAL_RESERVE:-}" ]; then
  reserve="RESERVE_TABLE=$TRIAL_RESERVE"
fi
env BUILD_DIR="$work" SDC_FUNC="$work/constraints/fluorite_mpe_func.sdc" SDC_SHIFT="$work/constraints/fluorite_mpe_shift.sdc" \
  SWAP_FOLLOW="$TRIAL_FOLLOW" SWAP_SETTINGS="${TRIAL_SETTINGS:-}" $reserve $PNR_RUN flow/vt_swap.tcl > "$work/swap.log" 2>&1
cat "$work/reports/vt_swap_summary.txt"
