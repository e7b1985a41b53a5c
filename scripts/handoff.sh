#!/usr/bin/env bash
# ============================================================================
# handoff.sh : hand-off views of ink_renderer and their read-back
# ============================================================================

set -u -o pipefail

usage="usage: scripts/handoff.sh [--read-only] [--only CHECK,...] BUILD [OUT]"
read_only=0
only=""
while [[ $# -gt 0 && $1 == --* ]]; do
  case $1 in
    --read-only) read_only=1 ;;
    --only)      only=${2:?$usage}; shift ;;
    *)           echo "$usage" >&2; exit 2 ;;
  esac
  shift
done
build=${1:?$usage}
out=${2:-$build/handoff}

design=ink_renderer
threads=${THREADS:-2}
logs=$out/logs
summary=$out/readback.txt
reference=$logs/reference.txt
openroad=(openroad -no_init -threads "$threads" -exit)
sta=(sta -no_init -no_splash -threads "$threads" -exit)
klayout_python=${PYTHON_EXE:-python3}
corners=(slow typ fast)
modes=(func shift mbist)

fatal() {
  echo "handoff: $*" >&2
  exit 1
}

# ============================================================================
# Folder and copies
# ============================================================================

if [[ $read_only -eq 0 ]]; then
  for input in 6_final.odb 6_final.gds 6_final.spef 6_final_slow.spef 6_final_fast.spef 6_views.done \
               views/$design.v views/$design.lef views/${design}_slow.lib views/${design}_typ.lib \
               views/${design}_fast.lib; do
    [[ -f $build/$input ]] || fatal "$build/$input is missing"
  done

  # Only a folder that this script wrote is emptied
  if [[ -d $out && -n $(ls -A "$out") && ! -f $summary ]]; then
    fatal "$out exists and holds no readback.txt, so it is left alone"
  fi
  rm -rf "$out"
  mkdir -p "$logs"

  cp "$build/6_final.gds" "$out/$design.gds"
  cp "$build/views/$design.lef" "$build/views/$design.v" "$out/"
  for corner in "${corners[@]}"; do
    cp "$build/views/${design}_$corner.lib" "$out/"
  done

  # The nominal extraction is the typical corner's
  cp "$build/6_final_slow.spef" "$out/${design}_slow.spef"
  cp "$build/6_final.spef"      "$out/${design}_typ.spef"
  cp "$build/6_final_fast.spef" "$out/${design}_fast.spef"
fi
[[ -d $logs ]] || fatal "$out holds no hand-off views"

# ============================================================================
# Generated views
# ============================================================================

HANDOFF_DB=$build/6_final.odb HANDOFF_REFERENCE=$reference \
  "${openroad[@]}" scripts/handoff_read_db.tcl > "$logs/reference.log" 2>&1 && [[ -s $reference ]] \
  || fatal "the block pins of $build/6_final.odb could not be listed, see $logs/reference.log"

if [[ $read_only -eq 0 ]]; then
  HANDOFF_DB=$build/6_final.odb HANDOFF_TAPS=$out/${design}_taps.txt \
    "${openroad[@]}" scripts/tap_list.tcl > "$logs/tap_list.log" 2>&1 && [[ -s $out/${design}_taps.txt ]] \
    || fatal "tap list failed, see $logs/tap_list.log"

  for mode in "${modes[@]}"; do
    HANDOFF_MODE=$mode HANDOFF_NETLIST=$out/$design.v HANDOFF_SPEF=$out/${design}_slow.spef \
    HANDOFF_SDC=$out/${design}_$mode.sdc \
      "${sta[@]}" scripts/handoff_sdc.tcl > "$logs/sdc_$mode.log" 2>&1
    grep -q "^handoff sdc: mode $mode written" "$logs/sdc_$mode.log" \
      || fatal "the $mode SDC was not written, see $logs/sdc_$mode.log"
  done
fi

# ============================================================================
# Read-back
# ============================================================================

# A check passes only when its tool exits cleanly and prints a PASS line.
# A missing line (a crash, an error that stopped the script) is a failure.
passed=0
failed=0
selected() {
  [[ -z $only || ",$only," == *",$1,"* ]]
}

check() {
  local name=$1
  shift
  selected "$name" || return 0
  local log=$logs/$name.log
  "$@" > "$log" 2>&1
  local status=$?
  local line
  line=$(grep "^readback: " "$log" | tail -1)
  local verdict=FAIL
  local detail=${line#readback: }
  detail=${detail#PASS }
  detail=${detail#FAIL }
  if [[ -z $line ]]; then
    detail="no result line (exit $status), see logs/$name.log"
  elif [[ $status -eq 0 && $line == "readback: PASS "* ]]; then
    verdict=PASS
  elif [[ $line == "readback: PASS "* ]]; then
    detail="exit $status after: $detail"
  fi
  printf "%-4s %-14s %s\n" "$verdict" "$name" "$detail" | tee -a "$summary"
  if [[ $verdict == PASS ]]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
}

echo "# Read-back of the hand-off views in $out from $build, by scripts/handoff.sh" > "$summary"

check lef env HANDOFF_LEF="$out/$design.lef" HANDOFF_REFERENCE="$reference" \
  "${openroad[@]}" scripts/handoff_read_lef.tcl

for corner in "${corners[@]}"; do
  check "lib_$corner" env HANDOFF_LIB="$out/${design}_$corner.lib" HANDOFF_CORNER="$corner" \
    HANDOFF_REFERENCE="$reference" "${sta[@]}" scripts/handoff_read_lib.tcl
done

for mode in "${modes[@]}"; do
  check "netlist_$mode" env HANDOFF_NETLIST="$out/$design.v" HANDOFF_SDC="$out/${design}_$mode.sdc" \
    HANDOFF_REFERENCE="$reference" HANDOFF_REPORT="$logs/netlist_$mode.rpt" \
    "${sta[@]}" scripts/handoff_read_netlist.tcl
done

check gds "$klayout_python" scripts/handoff_read_gds.py "$out/$design.gds" "$reference"

check taps python3 scripts/handoff_read_taps.py "$out/${design}_taps.txt" "$reference"

# Each corner's SPEF is read in a session of its own, which also gives the
# flat port figures for the model comparison
for corner in "${corners[@]}"; do
  rm -f "$logs/flat_$corner.txt"
  check "spef_$corner" env HANDOFF_CORNER="$corner" HANDOFF_NETLIST="$out/$design.v" \
    HANDOFF_SDC="$out/${design}_func.sdc" HANDOFF_SPEF="$out/${design}_$corner.spef" \
    HANDOFF_FIGURES="$logs/flat_$corner.txt" "${sta[@]}" scripts/model_ports.tcl
done

model_arguments=()
for corner in "${corners[@]}"; do
  model_arguments+=(--lib "$corner=$out/${design}_$corner.lib" --figures "$corner=$logs/flat_$corner.txt")
done
check model_vs_flat python3 scripts/model_ports.py --build "$build" --sdc "$out/${design}_func.sdc" \
  "${model_arguments[@]}" --out "$out/model_vs_flat.txt"

echo "handoff: $passed passed, $failed failed"
[[ $((passed + failed)) -gt 0 ]] || fatal "no read-back check matches --only $only"
[[ $failed -eq 0 ]]
