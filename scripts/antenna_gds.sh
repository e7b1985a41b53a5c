#!/usr/bin/env bash
# ============================================================================
# antenna_gds.sh : the stricter antenna deck on a GDS, and its judgement
# ============================================================================

# Writes a copy of the kit's antenna deck into WORK_DIR in which a diode or
# a driver guards a gate only on the layers at and above the metal that
# joins it (the kit's own deck counts a diffusion that only a higher metal
# joins), runs it on GDS with the top cell TOP on THREADS threads, and
# judges its report with antenna_gds.py, which takes the further options.
# The copy is made at run time from the kit's deck, and each of its edits
# must take, or the check fails.

set -euo pipefail

if [ $# -lt 3 ]; then
  echo "usage: $0 GDS TOP WORK_DIR [antenna_gds.py options]" >&2
  exit 2
fi

root=$(cd "$(dirname "$0")/.." && pwd)
gds=$(realpath "$1")
top=$2
work=$(realpath -m "$3")
shift 3
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
threads=${THREADS:-4}

fail() {
  echo "FAIL antenna_gds: $*"
  exit 1
}

[ -f "$gds" ] || fail "$gds does not exist"
[ -f "$decks/antenna.drc" ] || fail "the kit's antenna deck $decks/antenna.drc does not exist"
rm -rf "$work"
mkdir -p "$work"

# ============================================================================
# The stricter deck
# ============================================================================

# 1. The diode flag of the cumulative rules is always 0, so that every
#    gate is judged against the limit without a diode.
# 2. and 3. Each layer's evaluation also reads the net's diffusion, and a
#    layer adds nothing to the ratio once diffusion of over 0.16 um2 is
#    joined at or below it.
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" > "$work/strict.drc"
grep -qF "put('has_diode', 0)" "$work/strict.drc" || fail "edit 1 (no diode flag) did not take"
grep -qF '{ "d" => diode, var =>' "$work/strict.drc" || fail "edit 2 (diffusion read by each layer) did not take"
grep -qF 'area(d) > 0.16 ? 0 : area(#{var})' "$work/strict.drc" || fail "edit 3 (guarded layers add nothing) did not take"
grep -qF "script_dir = '$decks'" "$work/strict.drc" || fail "the deck's rule folder was not set"

# ============================================================================
# Run and judge
# ============================================================================

if ! klayout -b -r "$work/strict.drc" -rd input="$gds" -rd topcell="$top" \
     -rd report="$work/antenna.lyrdb" -rd threads="$threads" > "$work/klayout.log" 2>&1; then
  tail -20 "$work/klayout.log"
  fail "klayout stopped (log in $work/klayout.log)"
fi
[ -s "$work/antenna.lyrdb" ] || fail "klayout wrote no report"
python3 "$root/scripts/antenna_gds.py" "$work/antenna.lyrdb" "$@" | tee "$work/result.txt"
exit "${PIPESTATUS[0]}"
