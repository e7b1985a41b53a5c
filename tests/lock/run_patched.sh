#!/usr/bin/env bash
# ============================================================================
# run_patched.sh : bench check with the proposed patch of the locked bench
# ============================================================================

# The bench files are locked, so the phase-15 sweep is kept as a patch of
# tb/ink_tb_tests.svh for their owner. This script copies the checkout's
# files to a build folder, applies the patch there and lets signoff run its
# design and bench checks on the copy. RTL=DIR replaces the copy's rtl/.

set -u -o pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/lock/protocol_sweep}
patch_file=$root/tests/lock/protocol_sweep.patch

fail() {
  echo "run_patched: FAIL: $*"
  exit 1
}

for tool in git patch rsync signoff; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[[ -f $patch_file ]] || fail "$patch_file missing"

# ============================================================================
# Patched copy
# ============================================================================

rm -rf "$build/project"
mkdir -p "$build/project" || fail "cannot make $build"
(cd "$root" && git ls-files -co --exclude-standard -z | grep -zv '^build' \
  | rsync -a --from0 --files-from=- ./ "$build/project/") || fail "cannot copy the checkout"
if [[ -n ${RTL:-} ]]; then
  [[ -d $RTL ]] || fail "no RTL folder $RTL"
  rsync -a --delete "$RTL/" "$build/project/rtl/" || fail "cannot copy $RTL"
fi
patch -d "$build/project" -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch \
  < "$patch_file" > "$build/patch.log" 2>&1 || { cat "$build/patch.log"; fail "the patch does not apply"; }

# ============================================================================
# Sign-off's bench check on the copy
# ============================================================================

cd "$build/project" || fail "no copy"
signoff run signoff/ink_renderer.toml --only design,bench --out "$build/signoff" > "$build/signoff.log" 2>&1
status=$?
tail -4 "$build/signoff.log"
[[ $status -eq 0 ]] || fail "signoff exited $status"
grep -q '^PASS  bench' "$build/signoff.log" || fail "no passed bench check in $build/signoff.log"
echo "run_patched: PASS"
