#!/bin/sh
# The clock report must fail on a tracking register moved onto the always-on tree, on a skew limit
# tighter than the tree and on a memory lead range that the leads miss. With limits above the current
# tree it must pass, so that each failure is the case's own.
set -e
database=${1:-build/flow/eco/ttp.odb}
work=${2:-build/flow/test_clocks}
mkdir -p "$work"
loose="CLOCK_INSERTION_LIMIT=4.0 CLOCK_SKEW_LIMIT=1.0 CLOCK_LEAD_LOW=-1.0 CLOCK_LEAD_HIGH=2.0"

make -s --no-print-directory clock_move CLOCK_DB="$database" MOVED_DB="$work/moved.odb" > "$work/move.log" 2>&1 \
  || { tail -5 "$work/move.log"; echo "FAIL: the moved database was not written"; exit 1; }

run() {
  log=$1
  shift
  env "$@" make -s --no-print-directory clocks > "$work/$log.log" 2>&1 && echo 0 || echo $?
}
good=$(run good CLOCK_DB="$database" $loose)
# the moved copy has no extracted wires of its own, so it is timed on placement estimates
moved=$(run moved CLOCK_DB="$work/moved.odb" CLOCK_SPEF= $loose)
tight=$(run tight CLOCK_DB="$database" CLOCK_INSERTION_LIMIT=4.0 CLOCK_SKEW_LIMIT=0.03 CLOCK_LEAD_LOW=-1.0 CLOCK_LEAD_HIGH=2.0)
lead=$(run lead CLOCK_DB="$database" CLOCK_INSERTION_LIMIT=4.0 CLOCK_SKEW_LIMIT=1.0 CLOCK_LEAD_LOW=1.5 CLOCK_LEAD_HIGH=2.0)

[ "$good" -eq 0 ] && grep -q '^CLOCKS PASS$' "$work/good.log" \
  || { tail -3 "$work/good.log"; echo "FAIL: the current tree does not pass the loose limits"; exit 1; }
[ "$moved" -ne 0 ] && grep -q '^CLOCKS FAIL: .*registers on the wrong tree' "$work/moved.log" \
  || { tail -3 "$work/moved.log"; echo "FAIL: the report passed a tracking register on the always-on tree"; exit 1; }
[ "$tight" -ne 0 ] && grep -q '^CLOCKS FAIL: skew ' "$work/tight.log" \
  || { tail -3 "$work/tight.log"; echo "FAIL: the report passed a skew over 0.03 ns"; exit 1; }
[ "$lead" -ne 0 ] && grep -q '^CLOCKS FAIL: .*memory clock leads outside 1.5 to 2.0 ns' "$work/lead.log" \
  || { tail -3 "$work/lead.log"; echo "FAIL: the report passed memory leads under 1.5 ns"; exit 1; }
echo "PASS: $(grep '^CLOCKS' "$work/moved.log")"
echo "PASS: $(grep '^CLOCKS' "$work/tight.log")"
echo "PASS: $(grep '^CLOCKS' "$work/lead.log")"
