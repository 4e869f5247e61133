#!/bin/sh
# The floorplan check must fail on a layout whose south pins are out of order, and on one with a spare
# cell in the wrong region. The first case moves one pin of the placed design east, past the others,
# and the pin-order item must turn from pass to FAIL. The second moves one spare flop of TRK into the
# always-on strip, where its group and its VDDT supply are both wrong. The third moves one whole spare
# group of TRK onto its east neighbour, which leaves rows around its grid point out of reach.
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

# spare moved
spare=$(python3 - "$def" "$work/spare.def" <<'PY'
import re, sys
source, target = sys.argv[1:]
text = open(source).read()
region = re.search(r"\n\s*- TRK \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
if not region:
    sys.exit("region TRK not found in %s" % source)
bottom, top = int(region.group(2)), int(region.group(4))
entry = re.compile(r"(- ((?:u_trk\\/)?spare_\w+_flop) sg13g2_sdfrbp_1 \+ (?:PLACED|FIXED) \( -?\d+ )(-?\d+)( \))")
for match in entry.finditer(text):
    if bottom <= int(match.group(3)) < top:
        moved = match.group(1) + str(bottom // 2) + match.group(4)
        open(target, "w").write(text[:match.start()] + moved + text[match.end():])
        print(match.group(2))
        break
else:
    sys.exit("no spare flop in TRK in %s" % source)
PY
)
[ -n "$spare" ] || { echo "FAIL: no spare flop of TRK to move"; exit 1; }
make -s --no-print-directory check_def CHECK_DEF="$work/spare.def" > "$work/spare.log" 2>&1 && status=0 || status=$?

grep -q "check: pass  every spare cell in the group of the region" "$work/good.log" || { echo "FAIL: the placed design does not pass the spare region item"; exit 1; }
[ "$status" -ne 0 ] || { echo "FAIL: the check passed a layout with $spare in the strip"; exit 1; }
grep -q "check: FAIL  every spare cell in the group of the region" "$work/spare.log" || { echo "FAIL: the spare region item did not fail with $spare in the strip"; exit 1; }
grep -q "check: FAIL  every spare cell on its region's supply" "$work/spare.log" || { echo "FAIL: the spare supply item did not fail with $spare in the strip"; exit 1; }
echo "PASS: the check fails on $spare moved into the strip ($(grep 'FAIL  every spare' "$work/spare.log" | tr '\n' ' '))"

# spare group moved onto its neighbour
python3 - "$def" "$work/gap.def" <<'PY'
import re, sys
source, target = sys.argv[1:]
text = open(source).read()
place = r"(sg13g2_\w+ \+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \))"
neighbour = re.search(r"- u_trk\\/spare_4_8_flop " + place, text)
if not neighbour:
    sys.exit("spare_4_8_flop not found in %s" % source)
x, y = neighbour.group(2), neighbour.group(3)
moved, count = re.subn(r"(- u_trk\\/spare_4_7_[a-z_]+ )" + place,
                       lambda m: m.group(1) + m.group(2) + x + " " + y + m.group(5), text)
if count != 13:
    sys.exit("spare group 4_7 has %d cells in %s, not 13" % (count, source))
open(target, "w").write(moved)
PY
make -s --no-print-directory check_def CHECK_DEF="$work/gap.def" > "$work/gap.log" 2>&1 && status=0 || status=$?

grep -q "check: pass  every logic row within 150 um" "$work/good.log" || { echo "FAIL: the placed design does not pass the spare reach item"; exit 1; }
[ "$status" -ne 0 ] || { echo "FAIL: the check passed a layout with spare group 4_7 moved"; exit 1; }
grep -q "check: FAIL  every logic row within 150 um" "$work/gap.log" || { echo "FAIL: the spare reach item did not fail with spare group 4_7 moved"; exit 1; }
echo "PASS: the check fails on spare group 4_7 moved onto 4_8 ($(grep 'FAIL  every logic row' "$work/gap.log"))"
