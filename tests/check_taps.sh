#!/bin/sh
# The tap check must fail on a layout whose taps moved under the configurations, and on configurations
# whose sources went stale under the layout. The first case moves the westmost south VSS tap of a copy
# of the layout onto the next VSS strap east, so the old source still lies on a VSS strap and only the
# tap items fail. The second puts one VDDT source of a copy of the configurations 37.8 um north, off
# the die, where both its tap item and its strap item fail.
set -e
layout=${1:-build/flow/final/ttp.def}
work=${2:-build/taps/fail}
configs="signoff/ttp.toml signoff/ttp_busy.toml"
rm -rf "$work"
mkdir -p "$work"

make -s --no-print-directory layout_pins PINS_LAYOUT="$layout" PINS_DIR="$work/good" > "$work/good_pins.log" 2>&1 \
  || { cat "$work/good_pins.log"; echo "FAIL: no pin table of $layout"; exit 1; }
python3 scripts/check_taps.py --pins "$work/good/pins.csv" --straps "$work/good/straps.csv" $configs > "$work/good.log" 2>&1 \
  || { grep FAIL "$work/good.log"; echo "FAIL: the configurations do not pass on $layout itself"; exit 1; }

# tap moved
moved=$(python3 - "$layout" "$work/good/pins.csv" "$work/good/straps.csv" "$work/moved.def" <<'PY'
import csv, re, sys
source, pins, straps, target = sys.argv[1:]
south = sorted((float(row["x_um"]), float(row["y_um"])) for row in csv.DictReader(open(pins))
               if row["pin"] == "VSS" and row["side"] == "south")
if not south:
    sys.exit("no south VSS tap in %s" % pins)
x, y = south[0]
reaching = sorted((float(row["x0_um"]) + float(row["x1_um"])) / 2 for row in csv.DictReader(open(straps))
                  if row["net"] == "VSS" and row["layer"] == "TopMetal1" and row["shape"] == "stripe"
                  and float(row["y0_um"]) <= y <= float(row["y1_um"]))
east = [middle for middle in reaching if middle > x + 1.0]
if not east:
    sys.exit("no VSS strap east of the tap at %.3f um" % x)
text = open(source).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
start = text.index("\n    - VSS + NET VSS ")
end = text.index(";", start)
old = "FIXED ( %d %d )" % (round(x * units), round(y * units))
if text[start:end].count(old) != 1:
    sys.exit("tap %s not found once in the VSS pin of %s" % (old, source))
new = "FIXED ( %d %d )" % (round(east[0] * units), round(y * units))
open(target, "w").write(text[:start] + text[start:end].replace(old, new) + text[end:])
print("%.3f %.3f %.3f" % (x, y, east[0]))
PY
)
read old_x y new_x <<EOF
$moved
EOF
make -s --no-print-directory layout_pins PINS_LAYOUT="$work/moved.def" PINS_DIR="$work/moved" > "$work/moved_pins.log" 2>&1 \
  || { cat "$work/moved_pins.log"; echo "FAIL: no pin table of the moved copy"; exit 1; }
python3 scripts/check_taps.py --pins "$work/moved/pins.csv" --straps "$work/moved/straps.csv" $configs > "$work/moved.log" 2>&1 \
  && status=0 || status=$?

# expected FAIL lines, in the check's words
: > "$work/moved_expected.txt"
for config in $configs; do
  echo "taps: FAIL  $config VSS south tap TopMetal1 ($new_x, $y) is a source (nearest TopMetal1 ($old_x, $y))" >> "$work/moved_expected.txt"
  echo "taps: FAIL  $config VSS source TopMetal1 ($old_x, $y) is a tap of the layout" >> "$work/moved_expected.txt"
done
[ "$status" -ne 0 ] || { echo "FAIL: the check passed with the VSS tap moved from $old_x to $new_x um"; exit 1; }
grep '^taps: FAIL' "$work/moved.log" | cmp -s - "$work/moved_expected.txt" \
  || { grep '^taps: FAIL' "$work/moved.log"; echo "FAIL: the check did not fail on the moved tap's items alone"; exit 1; }
grep -q "^taps: pass  signoff/ttp.toml VSS source TopMetal1 ($old_x, $y) lies on a TopMetal1 strap of VSS" "$work/moved.log" \
  || { echo "FAIL: the stale source at $old_x um is not on a VSS strap, so the case does not test the tap items"; exit 1; }
echo "PASS: the check fails on the south VSS tap moved from x = $old_x to $new_x um ($(grep -c '^taps: FAIL' "$work/moved.log") tap items, the stale source still on a strap)"

# stale source
mkdir -p "$work/config/signoff"
cp signoff/*.toml "$work/config/signoff/"
stale=$(python3 - "$work/config/signoff/ttp_taps.toml" <<'PY'
import re, sys
path = sys.argv[1]
text = open(path).read()
line = re.search(r'^sources\.VDDT = \[\["TopMetal1", ([0-9.]+), ([0-9.]+)\]', text, re.M)
if not line:
    sys.exit("no VDDT source in %s" % path)
x, y = line.group(1), line.group(2)
stale = "%.3f" % (float(y) + 37.8)
open(path, "w").write(text[:line.start(2)] + stale + text[line.end(2):])
print("%.3f %.3f %s" % (float(x), float(y), stale))
PY
)
read x old_y new_y <<EOF
$stale
EOF
python3 scripts/check_taps.py --root "$work/config" --pins "$work/good/pins.csv" --straps "$work/good/straps.csv" $configs \
  > "$work/stale.log" 2>&1 && status=0 || status=$?
: > "$work/stale_expected.txt"
for config in $configs; do
  echo "taps: FAIL  $config VDDT north tap TopMetal1 ($x, $old_y) is a source (nearest TopMetal1 ($x, $new_y))" >> "$work/stale_expected.txt"
  echo "taps: FAIL  $config VDDT source TopMetal1 ($x, $new_y) is a tap of the layout" >> "$work/stale_expected.txt"
  echo "taps: FAIL  $config VDDT source TopMetal1 ($x, $new_y) lies on a TopMetal1 strap of VDDT" >> "$work/stale_expected.txt"
done
[ "$status" -ne 0 ] || { echo "FAIL: the check passed with the VDDT source at y = $new_y um"; exit 1; }
grep '^taps: FAIL' "$work/stale.log" | cmp -s - "$work/stale_expected.txt" \
  || { grep '^taps: FAIL' "$work/stale.log"; echo "FAIL: the check did not fail on the stale source's items alone"; exit 1; }
echo "PASS: the check fails on the VDDT source at x = $x um moved from y = $old_y to $new_y um ($(grep -c '^taps: FAIL' "$work/stale.log") items)"
