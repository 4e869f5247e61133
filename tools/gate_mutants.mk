# Hand mutants of the enable logic, each applied to a copy of rtl/ and run in all clock stop runs.
# tests/cases/gate_mutants/expected.txt gives each one's first failure, or pass where a bench
# assertion shows the removed term covered.
GATE_MUTANT_DIR := $(EXTRA_DIR)_gate_mutants
GATE_MUTANTS ?= owner delta handover_pulse reset_window report_valid drop_event busy

.PHONY: gate_mutants gate_mutant_proofs

gate_mutants:
	@mkdir -p $(GATE_MUTANT_DIR); \
	failed=0; \
	printf '%-16s %-6s %-6s %s\n' mutant failed runs 'first failure'; \
	for name in $(GATE_MUTANTS); do \
	  dir=$(GATE_MUTANT_DIR)/$$name; \
	  rm -rf $$dir; mkdir -p $$dir; cp -r rtl $$dir/rtl; \
	  if ! patch -s -p1 -d $$dir < tests/cases/gate_mutants/$$name.patch > $$dir/patch.log 2>&1; then \
	    echo "$$name: patch does not apply"; cat $$dir/patch.log; failed=1; continue; \
	  fi; \
	  $(MAKE) --no-print-directory clock_stop EXTRA_DIR=$$dir/bench \
	    RTL_FILES="$(patsubst rtl/%,$$dir/rtl/%,$(RTL_FILES))" > $$dir/clock_stop.log 2>&1; \
	  runs=$$(grep -c -E '^[a-z_]+ +[0-9.none]+ +(pass|FAIL)' $$dir/clock_stop.log); \
	  fails=$$(grep -c -E '^[a-z_]+ +[0-9.none]+ +FAIL' $$dir/clock_stop.log); \
	  first=$$(sed -n 's/^[a-z_]* *[0-9.none]* *FAIL: BENCH FAIL: \(.*\) (test .*/\1/p' $$dir/clock_stop.log | head -1); \
	  expected=$$(sed -n "s/^$$name  *//p" tests/cases/gate_mutants/expected.txt); \
	  result=$${first:-pass}; \
	  if [ "$$runs" -ne $(words $(CLOCK_STOP_CASES)) ] || [ -z "$$expected" ] || [ "$$result" != "$$expected" ] \
	     || { [ "$$expected" = pass ] && [ "$$fails" -ne 0 ]; }; then \
	    failed=1; result="$$result (expected: $${expected:-nothing listed})"; \
	  fi; \
	  printf '%-16s %-6s %-6s %s\n' $$name $$fails $$runs "$$result"; \
	done; \
	test $$failed -eq 0

# Each mutant of the power controller against the RTL from reset at the module's ports, and those of
# GATE_MUTANT_TOP_PROOFS at the ports of ttp. Every verdict is listed, and the target fails unless every
# proof passes.
GATE_PROOF_DIR := $(FLOW_DIR)/gate_mutant_proof
GATE_PROOF_THREADS := 2
GATE_PROOF_BUDGET ?= 1500
GATE_MUTANT_MODULE_PROOFS ?= owner delta handover_pulse reset_window
GATE_MUTANT_TOP_PROOFS ?= busy

gate_mutant_proofs:
	@mkdir -p $(GATE_PROOF_DIR); \
	failed=0; \
	for pair in $(GATE_MUTANT_MODULE_PROOFS:%=%:ttp_power_ctrl) $(GATE_MUTANT_TOP_PROOFS:%=%:ttp); do \
	  name=$${pair%:*}; top=$${pair#*:}; log=$(GATE_PROOF_DIR)/$${name}_$$top.log; \
	  tools/gate_mutant_proof.sh $$name $$top $(GATE_PROOF_DIR)/$${name}_$$top $(GATE_PROOF_THREADS) \
	    $(GATE_PROOF_BUDGET) > $$log 2>&1 || failed=1; \
	  grep -h -m1 '^gate mutant proof:' $$log || { echo "gate mutant proof: FAIL, $$name at $$top gave no result line"; failed=1; }; \
	done; \
	test $$failed -eq 0
