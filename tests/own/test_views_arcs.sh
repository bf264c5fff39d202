#!/bin/bash
# Usage: tests/own/test_views_arcs.sh [VIEWS_FOLDER]
# scripts/check_views_arcs must pass on the views and fail on three broken copies: a pin's arcs
# taken out, an arc given to a pin listed without one, and a view missing.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
views=${1:-$root/views}
work=$root/build/own/bad/views_arcs
rm -rf "$work"
mkdir -p "$work"

fail() {
  echo "test_views_arcs: FAIL: $*"
  exit 1
}

copy() {
  rm -rf "$work/$1"
  mkdir -p "$work/$1"
  cp "$views"/nrutx_*.lib "$work/$1/"
}

"$root/scripts/check_views_arcs" "$views" > "$work/reference.log" || { cat "$work/reference.log"; fail "the views do not pass"; }

# A PIN WITHOUT ARCS
# pusch_valid's timing groups in the FULL slow view become plain attributes.
copy no_arc
python3 - "$work/no_arc/nrutx_full_slow.lib" <<'PY' || fail "could not break the copy"
import re, sys
path = sys.argv[1]
text = open(path).read()
start = text.index('pin("pusch_valid")')
end = text.index('pin(', start + 1)
block = re.sub(r'\btiming\s*\(\s*\)', 'nrutx_broken()', text[start:end])
if block == text[start:end]:
    sys.exit(1)
open(path, "w").write(text[:start] + block + text[end:])
PY
"$root/scripts/check_views_arcs" "$work/no_arc" > "$work/no_arc.log" && fail "a pin without arcs passes"
grep -q "pin pusch_valid has no timing arc" "$work/no_arc.log" || fail "the pin without arcs is not named"

# AN ARC ON A LISTED PIN
# test_mode gets the timing group of pusch_valid in the ECO fast view.
copy stale
python3 - "$work/stale/nrutx_eco_fast.lib" <<'PY' || fail "could not break the copy"
import re, sys
path = sys.argv[1]
text = open(path).read()
arc = re.search(r'pin\("pusch_valid"\)\s*\{.*?(timing\s*\(\s*\)\s*\{.*?\n\s{6}\})', text, re.S).group(1)
start = text.index('pin("test_mode")')
brace = text.index('{', start) + 1
open(path, "w").write(text[:brace] + "\n      " + arc + text[brace:])
PY
"$root/scripts/check_views_arcs" "$work/stale" > "$work/stale.log" && fail "an arc on a listed pin passes"
grep -q "pin test_mode is listed without an arc but has one" "$work/stale.log" || fail "the listed pin is not named"

# A MISSING VIEW
copy missing
rm "$work/missing/nrutx_shift_fast.lib"
"$root/scripts/check_views_arcs" "$work/missing" > "$work/missing.log" && fail "a missing view passes"
grep -q "nrutx_shift_fast.lib: missing" "$work/missing.log" || fail "the missing view is not named"

echo "test_views_arcs: PASS (the views pass; a pin without arcs, an arc on a listed pin and a missing view fail)"
