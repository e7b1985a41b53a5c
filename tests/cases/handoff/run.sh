#!/usr/bin/env bash
# ============================================================================
# run.sh : every hand-off read-back check on its bad input
# ============================================================================

set -u -o pipefail

build=${1:?usage: tests/cases/handoff/run.sh BUILD HANDOFF WORK}
good=${2:?usage: tests/cases/handoff/run.sh BUILD HANDOFF WORK}
work=${3:?usage: tests/cases/handoff/run.sh BUILD HANDOFF WORK}
cases=tests/cases/handoff
design=ink_renderer
caught=0
missed=0

[[ -f $good/readback.txt ]] || { echo "run.sh: $good holds no hand-off" >&2; exit 1; }
mkdir -p "$work"
$PYTHON_EXE $cases/other_top.py "$work/other_top.gds" || { echo "run.sh: other_top.gds not written" >&2; exit 1; }

# A case links every view of the good hand-off, puts its bad input in
# place of one (or leaves it out when the input is empty), and reads back
# only the checks named. Each of them must fail and the script must exit
# non-zero.
run_case() {
  local name=$1 checks=$2 view=$3 input=$4
  local folder=$work/$name
  rm -rf "$folder"
  mkdir -p "$folder/logs"
  local file
  for file in "$good"/$design*; do
    ln -s "$(realpath "$file")" "$folder/"
  done
  for file in "$good"/logs/flat_*.txt; do
    ln -s "$(realpath "$file")" "$folder/logs/"
  done
  rm -f "$folder/$view"
  if [[ -n $input ]]; then
    cp "$input" "$folder/$view"
  fi

  scripts/handoff.sh --read-only --only "$checks" "$build" "$folder" > "$folder/run.log" 2>&1
  local status=$?
  local check line
  for check in ${checks//,/ }; do
    line=$(awk -v check="$check" '$2 == check' "$folder/readback.txt" 2>/dev/null)
    if [[ $line == FAIL* && $status -ne 0 ]]; then
      echo "caught  $name: $line"
      caught=$((caught + 1))
    else
      echo "MISSED  $name (exit $status): ${line:-no line for $check}"
      missed=$((missed + 1))
    fi
  done
}

run_case truncated_lef lef                    ${design}.lef      $cases/truncated.lef
run_case no_cell_lib   lib_slow,model_vs_flat ${design}_slow.lib $cases/no_cell.lib
run_case unknown_cell  netlist_func           ${design}.v        $cases/unknown_cell.v
run_case clocks_only   netlist_func           ${design}_func.sdc $cases/clocks_only.sdc
run_case other_top     gds                    ${design}.gds      "$work/other_top.gds"
run_case taps_missing  taps                   ${design}_taps.txt $cases/taps_missing.txt
run_case one_net_spef  spef_typ               ${design}_typ.spef $cases/one_net.spef
run_case missing_lib   lib_typ                ${design}_typ.lib  ""

echo "handoff bad inputs: $caught passed, $missed failed"
[[ $missed -eq 0 ]]
