#!/bin/bash
# usage: tools/equivalence.sh [--hints DIR] [--scan] NETLIST WORK_DIR TOP THREADS RTL_FILES...
set -euo pipefail
hints=
scan=0
while [ $# -gt 0 ]; do
  case $1 in
    --hints) hints=$2; shift 2 ;;
    --scan) scan=1; shift ;;
    *) break ;;
  esac
done
netlist=$1
work=$2
top=$3
threads=$4
shift 4
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libs=(
  "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
  "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib"
  "$kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib"
)
[ -f "$netlist" ] || { echo "equivalence: FAIL, no netlist $netlist"; exit 1; }
[ -z "$hints" ] || [ -d "$hints" ] || { echo "equivalence: FAIL, no hints in $hints"; exit 1; }

# eqcheck refuses paths through a link and inputs in its own folder: it runs in the real folder, with
# its inputs one folder below
rm -rf "$work"
mkdir -p "$work/in"
work=$(realpath "$work")
lib_args=()
for lib in "${libs[@]}"; do lib_args+=(--lib "$lib"); done
ref_args=()
[ "$scan" -eq 1 ] && ref_args+=(--remove-port scan_out)
gatesyn ref --top "$top" "${lib_args[@]}" "${ref_args[@]}" -o "$work/in/ref.v" --findings "$work/in/findings.txt" "$@" \
  > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; echo "equivalence: FAIL, no reference of the RTL"; exit 1; }
[ -z "$hints" ] || cp -r "$hints" "$work/in/hints"

# The stitched chains drive scan_out, which the RTL ties to 0, so the port is taken off the reference
# and made a wire in the copy of the netlist.
if [ "$scan" -eq 1 ]; then
  python3 - "$netlist" "$work/in/$top.v" <<'PY'
import re, sys
source, target = sys.argv[1:]
text = open(source).read()
header = text.index(");")
ports, count = re.subn(r",\s*scan_out\b(?=\s*[,)])|\bscan_out\s*,\s*", "", text[:header + 1], count=1)
body, declared = re.subn(r"\boutput(\s*\[15:0\]\s*scan_out\s*;)", r"wire\1", text[header + 1:], count=1)
if count != 1 or declared != 1:
    sys.exit("equivalence: FAIL, scan_out not found in the port list and declarations of %s" % source)
open(target, "w").write(ports + body)
PY
else
  cp "$netlist" "$work/in/$top.v"
fi

# The RTL leaves some values open (findings x), so an x of the reference may take any value. With two
# clocks the check of pulses on clocks and resets is off. scan_en is held low: the synthesized
# netlist's inferred clock gates have their test enable tied low until the scan swap, and the routed
# one's scan flops then take their functional input. scan_mode stays free.
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/$top.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: [$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]"
  echo "mode: replace"
  echo "golden_x: dont_care"
  echo "coarse_cells: true"
  echo "clock: ['clk_core', 'clk_afe']"
  echo "control_rule: off"
  echo "clock_gates: as_enables"
  echo "constants: {scan_en: 0}"
  [ -z "$hints" ] || echo "hints: ['in/hints']"
  echo "budget_wall_s: 1800"
  echo "threads: $threads"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > "$work/job.yaml"

# A hung run is killed 5 minutes after the budget, and a pass needs the verdict line as well as exit 0.
cd "$work"
status=0
start=$(date +%s)
timeout --kill-after=60 2100 eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
if [ "$status" -eq 124 ] || { [ "$status" -eq 137 ] && [ "$seconds" -ge 2100 ]; }; then
  status=timeout
fi
grep -h "Verdict" eqcheck.out || tail -5 eqcheck.out
case $status in
  0) if grep -q "Verdict: EQUIVALENT (exit 0)" eqcheck.out; then
       echo "equivalence: pass in $seconds s, $netlist"; exit 0
     fi
     echo "equivalence: FAIL, exit 0 without an EQUIVALENT verdict, $netlist" ;;
  1) echo "equivalence: FAIL, not equivalent (exit 1), $netlist" ;;
  2) echo "equivalence: FAIL, no answer (exit 2, undecided or over budget), $netlist" ;;
  3) echo "equivalence: FAIL, netlist refused (exit 3), $netlist" ;;
  4) echo "equivalence: FAIL, job, library or reference refused (exit 4), $netlist" ;;
  timeout) echo "equivalence: FAIL, time-out after $seconds s, $netlist" ;;
  *) echo "equivalence: FAIL, eqcheck did not run or crashed (exit $status), $netlist" ;;
esac
exit 1
