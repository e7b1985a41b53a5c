#!/usr/bin/env bash
# ============================================================================
# xcheck.sh : four-state reset simulation of a netlist
# ============================================================================

set -euo pipefail

if [ $# -lt 1 ]; then
  echo "usage: $0 NETLIST [WORK_DIR]" >&2
  exit 2
fi

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=$(realpath "$1")
work=$(realpath -m "${2:-$root/build/dft/xcheck}")
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

rm -rf "$work"
mkdir -p "$work"

# ============================================================================
# Flop probes
# ============================================================================

python3 "$root/tests/xcheck/flop_probes.py" --netlist "$netlist" \
  --exempt "$root/tests/xcheck/unreset_registers.txt" --output "$work/flop_probes.svh" \
  || { echo "xcheck: FAIL (no flop probes for $netlist)"; exit 1; }

# ============================================================================
# Build
# ============================================================================

iverilog -g2012 -DFUNCTIONAL -I "$work" -s xcheck_tb -o "$work/xcheck.vvp" \
  "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
  "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$srams/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$netlist" "$root/tests/xcheck/xcheck_tb.sv" > "$work/build.log" 2>&1 \
  || { tail -30 "$work/build.log"; echo "xcheck: build failed" >&2; exit 1; }

# ============================================================================
# Run
# ============================================================================

status=0
vvp -n "$work/xcheck.vvp" > "$work/xcheck.log" 2>&1 || status=$?
grep '^unknown flop' "$work/xcheck.log" | head -40 || true
grep '^xcheck' "$work/xcheck.log" || true

if [ "$status" -ne 0 ] || ! grep -q '^xcheck: PASS' "$work/xcheck.log"; then
  echo "xcheck: FAIL (exit status $status, see $work/xcheck.log)"
  exit 1
fi
