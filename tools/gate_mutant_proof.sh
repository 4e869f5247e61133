#!/bin/bash
# usage: tools/gate_mutant_proof.sh MUTANT TOP WORK_DIR THREADS BUDGET_S
# Sequential equivalence from reset of the RTL against a synthesized copy with one hand mutant applied
# (tests/cases/gate_mutants/MUTANT.patch), at the ports of TOP (ttp_power_ctrl or ttp).
set -euo pipefail
mutant=$1
top=$2
work=$3
threads=$4
budget=$5
patch_file=tests/cases/gate_mutants/$mutant.patch
[ -f "$patch_file" ] || { echo "gate mutant proof: FAIL, no patch $patch_file"; exit 1; }

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libs=(
  "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
  "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib"
  "$kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib"
)
case $top in
  ttp_power_ctrl) sources=(rtl/ttp_power_ctrl.sv); clocks="['clk']"; resets="{rst_n: 0}"; constants="{scan_mode: 0}" ;;
  ttp) sources=($(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
       clocks="['clk_core', 'clk_afe']"; resets="{rst_core_n: 0, rst_afe_n: 0}"
       constants="{scan_en: 0, scan_mode: 0}" ;;
  *) echo "gate mutant proof: FAIL, top $top is neither ttp_power_ctrl nor ttp"; exit 1 ;;
esac

# eqcheck refuses paths through a link and inputs in its own folder
rm -rf "$work"
mkdir -p "$work/in" "$work/mutant"
work=$(realpath "$work")
cp -r rtl "$work/mutant/rtl"
patch -s -p1 -d "$work/mutant" < "$patch_file" || { echo "gate mutant proof: FAIL, $mutant does not apply"; exit 1; }
lib_args=()
for lib in "${libs[@]}"; do lib_args+=(--lib "$lib"); done

gatesyn ref --top "$top" "${lib_args[@]}" -o "$work/in/ref.v" --findings "$work/in/findings.txt" "${sources[@]}" \
  > "$work/ref.log" 2>&1 || { tail -5 "$work/ref.log"; echo "gate mutant proof: FAIL, no reference"; exit 1; }
# The top is built by the flow's synthesis script, which keeps the registers and writes hints, so that
# the checker can pair the registers of the two designs. The power controller alone is small enough
# to build from the command line.
hints=
if [ "$top" = ttp ]; then
  mkdir -p "$work/synth"
  printf '%s\n' "${sources[@]/#/$work/mutant/}" > "$work/synth/files.txt"
  TOP=$top SYNTH_DIR=$work/synth SYNTH_FILES=$work/synth/files.txt SYNTH_SDC=constraints/func.sdc THREADS=$threads \
    gatesyn --run-record "$work/synth/run.json" tools/synth.tcl > "$work/synth.log" 2>&1 \
    || { tail -5 "$work/synth.log"; echo "gate mutant proof: FAIL, no netlist of $mutant"; exit 1; }
  cp "$work/synth/$top.v" "$work/in/$top.v"
  cp -r "$work/synth/hints" "$work/in/hints"
  hints=in/hints
else
  gatesyn --top "$top" "${lib_args[@]}" --lef "$kit/sg13g2_stdcell/lef/sg13g2_tech.lef" --threads "$threads" \
    --same-polarity -o "$work/in/$top.v" "${sources[@]/#/$work/mutant/}" \
    > "$work/synth.log" 2>&1 || { tail -5 "$work/synth.log"; echo "gate mutant proof: FAIL, no netlist of $mutant"; exit 1; }
fi

# Both designs start from the reset, held for two cycles, with scan held off. A pass needs exit 0 and
# the verdict line.
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/$top.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: [$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]"
  echo "mode: reset"
  echo "reset: $resets"
  echo "reset_cycles: 2"
  echo "constants: $constants"
  echo "golden_x: dont_care"
  echo "coarse_cells: true"
  echo "clock: $clocks"
  echo "control_rule: off"
  echo "clock_gates: as_enables"
  [ -z "$hints" ] || echo "hints: ['$hints']"
  echo "budget_wall_s: $budget"
  echo "threads: $threads"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
  echo "trace_vcd: difference.vcd"
} > "$work/job.yaml"

cd "$work"
status=0
timeout --kill-after=60 $((budget + 300)) eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
verdict=$(grep -h -m1 "Verdict" eqcheck.out || true)
echo "$mutant at $top: ${verdict:-no verdict line (exit $status)}"
case $status in
  0) grep -q "Verdict: EQUIVALENT (exit 0)" eqcheck.out && { echo "gate mutant proof: pass, $mutant"; exit 0; } ;;
  1) grep -h "Found difference" eqcheck.out | head -3 ;;
esac
echo "gate mutant proof: FAIL, $mutant not proved equivalent at $top (exit $status)"
exit 1
