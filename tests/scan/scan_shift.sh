#!/bin/bash
# usage: scan_shift.sh TOP PORTS OUT_DIR EXPECTED NETLIST...
set -euo pipefail

top=$1
ports=$2
out=$3
expected=$4
shift 4
models=${PLATFORM_DIR:?}/verilog/stdcell
mkdir -p "$out"

# The kit ships models for its RVT cells only. Other flavours are simulated with the RVT
# model of the same cell, which has the same function.
netlists=()
for netlist in "$@"; do
  copy=$out/netlist${#netlists[@]}_rvt.v
  sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$netlist" > "$copy"
  netlists+=("$copy")
done

iverilog -g2012 -o "$out/scan_shift.vvp" -s scan_shift_tb \
  -DSCAN_TOP="$top" -DSCAN_PORTS="$ports" \
  tests/scan/scan_shift_tb.sv "${netlists[@]}" \
  tb/fic_plant_pkg.sv rtl/macros/*.v "$models"/asap7sc7p5t_*.v "$models/empty.v" \
  > "$out/iverilog.log" 2>&1 || { cat "$out/iverilog.log"; exit 1; }

vvp -n "$out/scan_shift.vvp" | tee "$out/scan_shift.log"
grep -q '^scan shift: .* all shifted$' "$out/scan_shift.log"

# measured chains against the stitched ones
grep '^scan_in\[' "$out/scan_shift.log" | tr -s ' ' | sort > "$out/measured.txt"
grep '^scan_in\[' "$expected" | tr -s ' ' | sort > "$out/expected.txt"
if ! diff "$out/expected.txt" "$out/measured.txt"; then
  echo "scan shift: chains differ from the stitch report"
  exit 1
fi
