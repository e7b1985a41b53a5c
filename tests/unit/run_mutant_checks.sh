#!/bin/sh
# ============================================================================
# run_mutant_checks.sh : scan unit bench against the surviving mutants
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${BUILD_DIR:-$root/build/unit_mutants}
jobs=${JOBS:-2}
unit=$root/tests/unit

mkdir -p "$work"
status=0

# ============================================================================
# One case
# ============================================================================

# Arguments: case name, patch file (or -), expected verdict, and for a mutant
# the error text of the check that must catch it
run_case() {
  name=$1
  patch_file=$2
  expected=$3
  message=${4:-}
  copy=$work/$name
  start=$(date +%s)

  rm -rf "$copy"
  mkdir -p "$copy/rtl" "$copy/tests/unit"
  cp "$root"/rtl/*.sv "$copy/rtl/"
  cp "$unit/run_ink_scan.sh" "$unit/tb_ink_scan.sv" "$unit/sg13g2_slgcp_1.sv" "$copy/tests/unit/"

  if [ "$patch_file" != "-" ]; then
    if ! (cd "$copy" && patch -p1 --batch --silent < "$patch_file") > "$copy/patch.log" 2>&1; then
      printf '%-10s ERROR  patch %s does not apply (%s)\n' "$name" "$(basename "$patch_file")" "$copy/patch.log"
      status=1
      return
    fi
    if diff -q "$root/rtl" "$copy/rtl" > /dev/null; then
      printf '%-10s ERROR  patch %s left the RTL unchanged\n' "$name" "$(basename "$patch_file")"
      status=1
      return
    fi
  fi

  BUILD_DIR=$copy/bench JOBS=$jobs sh "$copy/tests/unit/run_ink_scan.sh" > "$copy/bench.log" 2>&1
  rc=$?
  seconds=$(( $(date +%s) - start ))

  if grep -q '^FAIL build' "$copy/bench.log"; then
    printf '%-10s ERROR  bench did not build (%s), %d s\n' "$name" "$copy/bench.log" "$seconds"
    status=1
    return
  fi

  # Count the runner's own lines only, because it also prints the tail of a
  # failed test's log, which holds the bench's FAIL line as well
  passed=$(grep -cE '^PASS [a-z0-9_]+$' "$copy/bench.log")
  failed=$(grep -cE '^FAIL [a-z0-9_]+$' "$copy/bench.log")
  total=$((passed + failed))
  if [ "$total" -eq 0 ]; then
    printf '%-10s ERROR  no test result in %s, %d s\n' "$name" "$copy/bench.log" "$seconds"
    status=1
    return
  fi

  if [ "$expected" = PASS ]; then
    if [ "$rc" -eq 0 ] && [ "$failed" -eq 0 ]; then
      printf '%-10s PASS   %d of %d tests pass, %d s (expected PASS)\n' "$name" "$passed" "$total" "$seconds"
    else
      printf '%-10s FAIL   %d of %d tests fail, %d s (expected PASS)\n' "$name" "$failed" "$total" "$seconds"
      status=1
    fi
    return
  fi

  # A mutant counts as caught only by its own check
  caught=$(grep -l -F "$message" "$copy"/bench/*.log 2> /dev/null | sed 's|.*/||; s|\.log$||' | tr '\n' ' ')
  if [ "$rc" -ne 0 ] && [ -n "$caught" ]; then
    printf '%-10s FAIL   %d of %d tests fail, caught by its check in: %s(%d s, expected FAIL)\n' \
      "$name" "$failed" "$total" "$caught" "$seconds"
  elif [ "$rc" -ne 0 ]; then
    printf '%-10s FAIL   %d of %d tests fail, but none with "%s", %d s (expected FAIL by that check)\n' \
      "$name" "$failed" "$total" "$message" "$seconds"
    status=1
  else
    printf '%-10s PASS   %d of %d tests pass, %d s (expected FAIL)\n' "$name" "$passed" "$total" "$seconds"
    status=1
  fi
}

# ============================================================================
# Cases
# ============================================================================

run_case clean     -                             PASS
run_case mutant_5  "$unit/mutants/mutant_5.patch"  FAIL "defer buffer 0 snooped defer_wb"
run_case mutant_25 "$unit/mutants/mutant_25.patch" FAIL "defer_resv in the cycle after a cycle with scan_suspend"

exit $status
