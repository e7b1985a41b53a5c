#!/bin/sh
# ============================================================================
# run_ink_scan.sh : build and run the scan engine unit testbench
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/scan/unit}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
tests=${TESTS-"basic coherence display table gap clear enable cut reset last_phase"}
seed=${SEED:-1}
jobs=${JOBS:-4}

mkdir -p "$build"

# ============================================================================
# Build
# ============================================================================

verilator --binary --timing --assert -DFUNCTIONAL -O2 -j "$jobs" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  --top-module tb_ink_scan -Mdir "$build/obj" -o tb_ink_scan \
  "$root/rtl/ink_pkg.sv" \
  "$root/rtl/ink_scan_pkg.sv" \
  "$root/rtl/ink_clock_gate.sv" \
  "$root/tests/unit/sg13g2_slgcp_1.sv" \
  "$root/rtl/ink_scan_engine.sv" \
  "$root/rtl/ink_scan_slice.sv" \
  "$root/rtl/ink_sram_256x32.sv" \
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$root/tests/unit/tb_ink_scan.sv" > "$build/build.log" 2>&1
if [ $? -ne 0 ]; then
  tail -30 "$build/build.log"
  echo "FAIL build"
  exit 1
fi

# ============================================================================
# Runs
# ============================================================================

failed=0
for test in $tests; do
  "$build/obj/tb_ink_scan" +test="$test" +seed="$seed" > "$build/$test.log" 2>&1
  if grep -q "^PASS $test" "$build/$test.log"; then
    grep -A0 "^PASS" "$build/$test.log"
  else
    failed=1
    tail -25 "$build/$test.log"
    echo "FAIL $test"
  fi
done
exit $failed
