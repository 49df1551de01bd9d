#!/usr/bin/env bash
# Test of the ECO loop's retry (flow/scripts/eco_final.sh) with a stand-in openroad: a round whose
# router stops on a pin (DRT-1231) is tried again with that pin's net routed too, and a round begun
# again on the same inputs, after a stop in its second try, starts with that pin, while a round on
# changed inputs starts with none. Usage: run.sh WORK_FOLDER [ECO_FINAL_SCRIPT]
set -euo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
work=$1
script=${2:-$root/flow/scripts/eco_final.sh}
rm -rf "$work"
mkdir -p "$work/build/logs"
export PATH="$root/tests/cases/eco_resume:$PATH" PROJECT_ROOT=$root LEVEL_BUILD=$work/build THREADS=1
export STUB_CALLS=$work/calls.txt STUB_STOP_PIN='u_ram.row\[3\]$_DFFE_PP_/SE'
echo "routed" > "$work/build/5_route.odb"
echo "extracted" > "$work/build/5_route.spef"

fail() { echo "FAIL eco_resume: $1"; cat "$work/calls.txt" 2>/dev/null; exit 1; }
round() {
  : > "$work/calls.txt"
  bash "$script" > "$work/out_$1.txt" 2>&1 || { cat "$work/out_$1.txt"; fail "$1: the loop failed"; }
  grep -qx "eco_final: 5_eco is 5_eco_1" "$work/out_$1.txt" || fail "$1: no 5_eco from round 1"
}

# a first build: the first try stops on the pin, the second routes it
round fresh
[ "$(cat "$work/calls.txt")" = "$(printf '5_eco_1 pins=0\n5_eco_1 pins=1')" ] || fail "fresh: expected two tries, the second with the pin"
grep -qxF "$STUB_STOP_PIN" "$work/build/5_eco_1.ripup_pins" || fail "fresh: the pin was not kept"

# a stop during the second try: the round's output and key are gone, its pins are kept
rm -f "$work/build/5_eco_1.odb" "$work/build/5_eco_1.spef" "$work/build/5_eco_1.key"
round resumed
[ "$(cat "$work/calls.txt")" = "5_eco_1 pins=1" ] || fail "resumed: expected one try, with the pin"
grep -q "^eco_final: round 1 starts with the 1 pins" "$work/out_resumed.txt" || fail "resumed: no line for the kept pins"

# a kept round is judged again, not rebuilt
round kept
[ ! -s "$work/calls.txt" ] || fail "kept: the round was routed again"

# changed inputs: the kept pins do not carry over
rm -f "$work/build/5_eco_1.odb" "$work/build/5_eco_1.spef" "$work/build/5_eco_1.key"
echo "extracted again" > "$work/build/5_route.spef"
round changed
[ "$(cat "$work/calls.txt")" = "$(printf '5_eco_1 pins=0\n5_eco_1 pins=1')" ] || fail "changed: expected two tries from no pin"
echo "PASS eco_resume"
