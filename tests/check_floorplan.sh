#!/bin/sh
# The floorplan check must fail on a layout whose south pins are out of order. The case moves one pin
# of the placed design east, past the others, and the pin-order item must turn from pass to FAIL.
set -e
def=${1:-build/flow/place/ttp.def}
work=${2:-build/flow/test_check}
mkdir -p "$work"

read pin x < tests/cases/moved_pin.txt
python3 - "$def" "$work/moved.def" "$pin" "$x" <<'PY'
import re, sys
source, target, pin, x = sys.argv[1:]
text = open(source).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
start = text.index("\nPINS ")
end = text.index("END PINS", start)
pins = text[start:end]
entry = re.compile(r"(- (?:" + re.escape(pin) + "|" + re.escape(pin.replace("[", "\\[").replace("]", "\\]")) + r") .*?(?:PLACED|FIXED) \( )(-?\d+)( -?\d+ \))", re.S)
moved, count = entry.subn(lambda m: m.group(1) + str(int(float(x) * units)) + m.group(3), pins, count=1)
if count != 1:
    sys.exit("pin %s not found in %s" % (pin, source))
open(target, "w").write(text[:start] + moved + text[end:])
PY

make -s --no-print-directory check_def CHECK_DEF="$def" > "$work/good.log" 2>&1 || true
make -s --no-print-directory check_def CHECK_DEF="$work/moved.def" > "$work/moved.log" 2>&1 && status=0 || status=$?

grep -q "check: pass  south pins in the order" "$work/good.log" || { echo "FAIL: the placed design does not pass the pin-order item"; exit 1; }
[ "$status" -ne 0 ] || { echo "FAIL: the check passed a layout with $pin moved"; exit 1; }
grep -q "check: FAIL  south pins in the order" "$work/moved.log" || { echo "FAIL: the pin-order item did not fail with $pin moved"; exit 1; }
echo "PASS: the check fails on $pin moved to x = $x um ($(grep 'FAIL  south' "$work/moved.log"))"
