#!/bin/sh
# Runs the lane-count case on a seven-lane build. The testbench itself never overrides
# LANES, so a copy with the override on its instance is built here.
set -e
cd "$(dirname "$0")/../.."
out=${1:-build/verif/lanes}
mkdir -p "$out"

sed -e 's/^module fluorite_mpe_tb;/module fluorite_mpe_lanes_tb;/' \
    -e 's/^  fluorite_mpe dut (/  fluorite_mpe #(.LANES(7)) dut (/' \
    tb/fluorite_mpe_tb.sv > "$out/fluorite_mpe_lanes_tb.sv"
grep -q 'LANES(7)' "$out/fluorite_mpe_lanes_tb.sv"

verilator --binary --timing -j 4 --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module fluorite_mpe_lanes_tb -o lanes_tb --Mdir "$out/obj" \
    rtl/*.v tb/models/fakeram_256x64.v tb/models/ICGx1_ASAP7_75t_L.v "$out/fluorite_mpe_lanes_tb.sv" \
    > "$out/build.log" 2>&1

status=0
"$out/obj/lanes_tb" +test=lanes +period_ns=0.833 > "$out/run.log" 2>&1 || status=$?
cat "$out/run.log"
if [ "$status" != 0 ] || grep -q 'BENCH FAIL' "$out/run.log"; then
    echo "lanes: the bench failed (exit $status)"
    exit 1
fi
grep -v '^- ' "$out/run.log" | tail -n 1 | grep -qx 'BENCH PASS'
