#!/bin/sh
# The floorplan check must fail on a layout whose south pins are out of order, and on one with a spare
# cell in the wrong region. The first case moves one pin of the placed design east, past the others,
# and the pin-order item must turn from pass to FAIL. The second moves one spare flop of TRK into the
# always-on strip, where its group and its VDDT supply are both wrong. The third moves one whole spare
# group of TRK, the one nearest the middle of TRK with an east neighbour, onto that neighbour, which
# leaves rows around its grid point out of reach. The last cases set the utilization of copies of the
# ECO-stage layout, and each region's item must pass within its band and fail under it, the tracking
# region's over it too.
set -e
def=${1:-build/flow/place/ttp.def}
work=${2:-build/flow/test_check}
eco=${3:-build/flow/eco/ttp.def}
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
groups=$(python3 - "$def" "$work/gap.def" <<'PY'
import re, sys
source, target = sys.argv[1:]
text = open(source).read()
region = re.search(r"\n\s*- TRK \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
if not region:
    sys.exit("region TRK not found in %s" % source)
left, bottom, right, top = map(int, region.groups())
place = r"(sg13g2_\w+ \+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \))"
flops = {}
for match in re.finditer(r"- u_trk\\/spare_(\d+)_(\d+)_flop " + place, text):
    x, y = int(match.group(4)), int(match.group(5))
    if bottom <= y < top:
        flops[int(match.group(1)), int(match.group(2))] = (x, y)
pairs = [(row, column) for row, column in flops if (row, column + 1) in flops]
if not pairs:
    sys.exit("no spare group of TRK with an east neighbour in %s" % source)
middle = ((left + right) / 2, (bottom + top) / 2)
row, column = min(pairs, key=lambda pair: (abs(flops[pair][0] - middle[0]) + abs(flops[pair][1] - middle[1]), pair))
x, y = flops[row, column + 1]
moved, count = re.subn(r"(- u_trk\\/spare_%d_%d_[a-z_]+ )" % (row, column) + place,
                       lambda m: m.group(1) + m.group(2) + str(x) + " " + str(y) + m.group(5), text)
if count != 13:
    sys.exit("spare group %d_%d has %d cells in %s, not 13" % (row, column, count, source))
open(target, "w").write(moved)
print("%d_%d %d_%d" % (row, column, row, column + 1))
PY
)
group=${groups% *}
neighbour=${groups#* }
make -s --no-print-directory check_def CHECK_DEF="$work/gap.def" > "$work/gap.log" 2>&1 && status=0 || status=$?

grep -q "check: pass  every logic row within 150 um" "$work/good.log" || { echo "FAIL: the placed design does not pass the spare reach item"; exit 1; }
[ "$status" -ne 0 ] || { echo "FAIL: the check passed a layout with spare group $group moved"; exit 1; }
grep -q "check: FAIL  every logic row within 150 um" "$work/gap.log" || { echo "FAIL: the spare reach item did not fail with spare group $group moved"; exit 1; }
echo "PASS: the check fails on spare group $group moved onto $neighbour ($(grep 'FAIL  every logic row' "$work/gap.log"))"

# utilization bands
# run FROM, TO, REGION, TARGET: a copy with gates removed or added until the region reaches the target,
# and its check
set_utilization() {
  UTIL_FROM="$1" UTIL_TO="$2" UTIL_REGION="$3" UTIL_TARGET="$4" \
    make -s --no-print-directory layout_script LAYOUT_SCRIPT=tests/set_utilization.tcl > "${2%.def}_set.log" 2>&1 \
    || { tail -5 "${2%.def}_set.log"; echo "FAIL: could not write $2"; exit 1; }
  make -s --no-print-directory check_def CHECK_DEF="$2" > "${2%.def}.log" 2>&1 || true
}
# run COPY, REGION, RESULT, PLACE: the region's item in the check of the copy
band_item() {
  changed=$(sed -n 's/^utilization: //p' "${1%.def}_set.log")
  item=$(grep "^check: [a-zA-Z]*  utilization of the $2 " "${1%.def}.log" || true)
  case "$item" in
    "check: $3  utilization of the $2 "*", $4 its band "*) echo "PASS: $3 $4 its band, $changed" ;;
    *) echo "FAIL: the $2 item is not $3 $4 its band, $changed (${item:-no item})"; exit 1 ;;
  esac
}
set_utilization "$eco" "$work/tracking_within.def" "tracking region" 61.75
band_item "$work/tracking_within.def" "tracking region" pass within
set_utilization "$work/tracking_within.def" "$work/tracking_under.def" "tracking region" 61.2
band_item "$work/tracking_under.def" "tracking region" FAIL under
set_utilization "$work/tracking_within.def" "$work/tracking_over.def" "tracking region" 62.3
band_item "$work/tracking_over.def" "tracking region" FAIL over
set_utilization "$eco" "$work/strip_within.def" strip 61.5
band_item "$work/strip_within.def" strip pass within
set_utilization "$work/strip_within.def" "$work/strip_under.def" strip 60.7
band_item "$work/strip_under.def" strip FAIL under
