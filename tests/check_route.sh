#!/bin/sh
# The route check must fail on a routed block with the wire of one signal net taken away. The case
# copies the repaired database without the wire of the net named in tests/cases/cut_net.txt,
# and the unrouted-net item must turn from pass to FAIL.
set -e
flow=${1:-build/flow}
work=${2:-build/flow/test_check_route}
mkdir -p "$work/eco"
cp "$flow/eco/drc.rpt" "$flow/eco/final.spef" "$work/eco/"

read net < tests/cases/cut_net.txt
CUT_NET="$net" CUT_FROM="$flow/eco/ttp.odb" CUT_TO="$work/eco/ttp.odb" \
  make -s --no-print-directory layout_script LAYOUT_SCRIPT=tests/cut_wire.tcl FLOW_DIR="$flow" > "$work/cut.log" 2>&1 \
  || { tail -5 "$work/cut.log"; echo "FAIL: could not write the case"; exit 1; }

make -s --no-print-directory check_route FLOW_DIR="$flow" > "$work/good.log" 2>&1 || true
make -s --no-print-directory check_route FLOW_DIR="$work" > "$work/cut.log" 2>&1 && status=0 || status=$?

grep -q "route check: pass     0 signal nets without wire" "$work/good.log" || { echo "FAIL: the routed block does not pass the unrouted-net item"; exit 1; }
[ "$status" -ne 0 ] || { echo "FAIL: the check passed a block with the wire of $net removed"; exit 1; }
grep -q "route check: FAIL     1 signal nets without wire" "$work/cut.log" || { echo "FAIL: the unrouted-net item did not fail with the wire of $net removed"; exit 1; }
echo "PASS: the check fails with the wire of $net removed ($(grep 'FAIL     1 signal' "$work/cut.log"))"
