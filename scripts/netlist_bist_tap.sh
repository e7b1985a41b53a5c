#!/usr/bin/env bash
# ============================================================================
# netlist_bist_tap.sh : TAP and memory BIST simulation of a netlist
# ============================================================================

set -euo pipefail

if [ $# -lt 1 ]; then
  echo "usage: $0 NETLIST [WORK_DIR] [PLUSARGS...]" >&2
  exit 2
fi

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=$(realpath "$1")
work=$(realpath -m "${2:-$root/build/dft/netlist_bist_tap}")
shift $(( $# < 2 ? $# : 2 ))
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

rm -rf "$work"
mkdir -p "$work"

# ============================================================================
# Build
# ============================================================================

# The unit benches' SRAM models plant the stuck-at cell. The top-level
# bench's models find their fault by instance path, and Icarus 13 crashes in
# that string match.
iverilog -g2012 -DFUNCTIONAL -s bist_tap_tb -o "$work/bist_tap.vvp" \
  "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
  "$root/tests/unit/RM_IHPSG13_1P_512x64_c2_bm_bist.sv" \
  "$root/tests/unit/RM_IHPSG13_1P_256x32_c2_bm_bist.sv" \
  "$netlist" "$root/tests/netlist/bist_tap_tb.sv" > "$work/build.log" 2>&1 \
  || { grep -v 'sorry: ifnone' "$work/build.log" | tail -30; echo "netlist_bist_tap: FAIL (build)"; exit 1; }

# ============================================================================
# Run
# ============================================================================

status=0
vvp -n "$work/bist_tap.vvp" "$@" > "$work/bist_tap.log" 2>&1 || status=$?
grep -E '^netlist_bist_tap: (PASS|FAIL)|FAIL$|done seen' "$work/bist_tap.log" || true

if [ "$status" -ne 0 ] || ! grep -q '^netlist_bist_tap: PASS' "$work/bist_tap.log"; then
  echo "netlist_bist_tap: FAIL (exit status $status, see $work/bist_tap.log)"
  exit 1
fi
