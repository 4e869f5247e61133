#!/bin/sh
# The routed netlist's proof must pass on a copy of the netlist and fail on a second copy in which one
# isolation clamp of the report stream is an OR gate. The checker ends that proof with no answer rather
# than a counterexample, which fails the check all the same, so any failing verdict is accepted here. The clamp is found by its RTL
# instance (u_clamp_report) and cell, because generated names change with every synthesis.
set -e
netlist=${1:-build/flow/eco/ttp.v}
work=${2:-build/flow/equivalence/test}
rm -rf "$work"
mkdir -p "$work"

# copies, one with a clamp swapped
gate=$(python3 - "$netlist" "$work" <<'PY'
import re, sys
source, work = sys.argv[1:]
text = open(source).read()
clamp = re.search(r"\bsg13g2_and2_(\d+)\s+(\\u_clamp_report/\S+)\s", text)
if not clamp:
    sys.exit("no sg13g2_and2 cell of u_clamp_report in %s" % source)
swapped = text[:clamp.start()] + "sg13g2_or2_" + text[clamp.start(1):]
open(work + "/routed.v", "w").write(text)
open(work + "/swapped.v", "w").write(swapped)
print(clamp.group(2))
PY
)

make -s --no-print-directory equivalence_final FINAL_NETLIST="$work/routed.v" \
  EQUIVALENCE_DIR="$work/routed" > "$work/routed.log" 2>&1 || true
make -s --no-print-directory equivalence_final FINAL_NETLIST="$work/swapped.v" \
  EQUIVALENCE_DIR="$work/swapped" > "$work/swapped.log" 2>&1 && status=0 || status=$?

grep -q "^equivalence: pass" "$work/routed.log" || {
  echo "FAIL: the copy of the routed netlist does not pass ($(grep '^equivalence:' "$work/routed.log"))"; exit 1; }
[ "$status" -ne 0 ] || { echo "FAIL: the proof passed with $gate made an or2"; exit 1; }
grep -q "^equivalence: FAIL" "$work/swapped.log" || {
  echo "FAIL: the proof of $gate made an or2 gave no verdict line ($(tail -1 "$work/swapped.log"))"; exit 1; }
echo "PASS: $gate made an or2 gives $(grep '^equivalence: FAIL' "$work/swapped.log")"
