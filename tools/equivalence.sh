#!/bin/bash
# usage: tools/equivalence.sh SYNTH_DIR WORK_DIR TOP THREADS RTL_FILES...
set -euo pipefail
synth=$1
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

# eqcheck refuses paths through a link and inputs in its own folder: it runs in the real folder, with
# its inputs one folder below
rm -rf "$work"
mkdir -p "$work/in"
work=$(realpath "$work")
lib_args=()
for lib in "${libs[@]}"; do lib_args+=(--lib "$lib"); done
gatesyn ref --top "$top" "${lib_args[@]}" -o "$work/in/ref.v" --findings "$work/in/findings.txt" "$@" \
  > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 1; }
cp "$synth/$top.v" "$work/in/$top.v"
cp -r "$synth/hints" "$work/in/hints"

# The RTL leaves some values open (findings x), so an x of the reference may take any value. With two
# clocks the check of pulses on clocks and resets is off. scan_en is held low: the netlist's inferred
# clock gates have their test enable tied low until the scan swap.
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
  echo "hints: ['in/hints']"
  echo "budget_wall_s: 1800"
  echo "threads: $threads"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > "$work/job.yaml"

cd "$work"
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
grep -h "Verdict" eqcheck.out || tail -5 eqcheck.out
if [ "$status" -ne 0 ]; then
  echo "equivalence: FAIL, eqcheck exit $status"
  exit 1
fi
echo "equivalence: pass"
