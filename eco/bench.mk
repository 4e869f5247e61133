# ECO of the touch rule: the new top-level runs and the ingest unit bench's added cases, on the
# patched RTL (eco_bench) and on the release 1.4 RTL (eco_bench_fail), and the longest idle count
# on the unit bench (eco_unit_idle)
include tools/eco_bench.mk

ECO_BENCH_DIR := build/eco_bench
ECO_BENCH_RUNS := $(shell python3 -c 'import json; print(" ".join(arg.split("=", 1)[1] for arg in json.load(open("eco/bench_runs.json"))["plusargs"]))')
ECO_FAILING_RUNS := touch_threshold
ECO_UNIT_CASE := unit_ingest_touch
ECO_VARIANT ?= patched
ECO_HERE = $(ECO_BENCH_DIR)/$(ECO_VARIANT)

.PHONY: eco_bench_sources eco_variant eco_bench eco_bench_fail eco_unit_idle

# sources of one variant: the RTL, patched for the ECO or as released, and the ingest unit bench
# with its added cases
eco_bench_sources:
	@rm -rf $(ECO_HERE) && mkdir -p $(ECO_HERE)/tb/unit
	@cp -r rtl $(ECO_HERE)/
	@if [ $(ECO_VARIANT) = patched ]; then patch -s -p1 -d $(ECO_HERE) < eco/touch_rule.patch; fi
	@cp tb/unit/ttp_ingest_tb.sv $(ECO_HERE)/tb/unit/
	@patch -s -p1 -d $(ECO_HERE) < eco/ingest_bench_cases.patch
	@sed 's#^rtl/#$(ECO_HERE)/rtl/#; s#^tb/#$(ECO_HERE)/tb/#' tb/unit/ttp_ingest_tb.f > $(ECO_HERE)/ttp_ingest_tb.f
	@test $$(grep -c '^$(ECO_HERE)/' $(ECO_HERE)/ttp_ingest_tb.f) -eq $$(grep -c -E '^(rtl|tb)/' tb/unit/ttp_ingest_tb.f)

# Every run of a variant, one line each in results.txt: name, seconds and verdict. A top-level run
# passes on exit 0 with BENCH PASS and no BENCH FAIL, the unit bench also needs its count of model
# frames. The target fails only when a build fails.
ECO_TIME = awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "%.2f", end - start }'
eco_variant: eco_bench_sources
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco_top_build ECO_RTL=$(ECO_HERE) ECO_OBJ=$(ECO_HERE)/obj \
	  > $(ECO_HERE)/build.log 2>&1 || { tail -20 $(ECO_HERE)/build.log; exit 1; }
	@: > $(ECO_HERE)/results.txt; \
	for name in $(ECO_BENCH_RUNS); do \
	  log=$(ECO_HERE)/$$name.log; \
	  start=$$(date +%s.%N); \
	  $(ECO_HERE)/obj/Vttp_tb +verilator+seed+1 +test=$$name +period_ns=6.45 > $$log 2>&1; status=$$?; \
	  seconds=$$($(ECO_TIME)); \
	  if [ $$status -eq 0 ] && grep -q '^BENCH PASS$$' $$log && ! grep -q '^BENCH FAIL' $$log; then result=pass; \
	  else result="FAIL: $$(grep -m1 '^BENCH FAIL' $$log || echo "exit $$status, no verdict")"; fi; \
	  printf '%-22s %6s  %s\n' $$name $$seconds "$$result" >> $(ECO_HERE)/results.txt; \
	done; \
	log=$(ECO_HERE)/ttp_ingest_tb.log; \
	start=$$(date +%s.%N); \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco_unit_run ECO_LIST=$(ECO_HERE)/ttp_ingest_tb.f > $$log 2>&1; status=$$?; \
	seconds=$$($(ECO_TIME)); \
	if [ $$status -eq 0 ] && grep -q '^BENCH PASS$$' $$log && ! grep -q '^BENCH FAIL' $$log \
	  && grep -q '^$(ECO_UNIT_CASE): [1-9][0-9]* frames against the model$$' $$log; then result=pass; \
	else result="FAIL: $$(grep -c '^ERROR' $$log) errors, the first: $$(grep -m1 '^ERROR' $$log || echo "exit $$status, no verdict")"; fi; \
	printf '%-22s %6s  %s\n' ttp_ingest_tb $$seconds "$$result" >> $(ECO_HERE)/results.txt; \
	cat $(ECO_HERE)/results.txt

.PHONY: eco_top_build eco_unit_run
eco_top_build:
	$(ECO_TOP_BUILD)
eco_unit_run:
	$(ECO_UNIT_SIM) $(ECO_PLUSARGS)

eco_bench:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco_variant ECO_VARIANT=patched
	@test $$(grep -c ' pass$$' $(ECO_BENCH_DIR)/patched/results.txt) -eq $$(echo $(ECO_BENCH_RUNS) ttp_ingest_tb | wc -w) \
	  && echo "eco_bench: every run passes on the patched RTL" \
	  || { echo "eco_bench: a run failed on the patched RTL"; exit 1; }

# The release 1.4 RTL must fail the touch rule's top-level run and the unit bench's added cases. The
# other new runs are listed with their verdicts.
eco_bench_fail:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco_variant ECO_VARIANT=release
	@failed=0; \
	for name in $(ECO_FAILING_RUNS); do \
	  grep -q "^$$name .* FAIL: BENCH FAIL" $(ECO_BENCH_DIR)/release/results.txt || { echo "$$name did not fail on the release 1.4 RTL"; failed=1; }; \
	done; \
	grep -q '^ttp_ingest_tb .* FAIL: ' $(ECO_BENCH_DIR)/release/results.txt \
	  && grep -q '^ERROR: $(ECO_UNIT_CASE) line ' $(ECO_BENCH_DIR)/release/ttp_ingest_tb.log \
	  || { echo "the unit bench's touch cases did not fail on the release 1.4 RTL"; failed=1; }; \
	grep '^ERROR: $(ECO_UNIT_CASE) line ' $(ECO_BENCH_DIR)/release/ttp_ingest_tb.log | head -8; \
	test $$failed -eq 0 && echo "eco_bench_fail: the new cases fail on the release 1.4 RTL"

# IDLE_FRAMES at 65,535 on the unit bench, over 67 million cycles. A copy of the case whose lines
# set IDLE_FRAMES to 65,534 must then fail, at the 65,534th quiet frame.
ECO_IDLE := $(ECO_BENCH_DIR)/idle
ECO_IDLE_BAD := $(ECO_IDLE)/idle_early
eco_unit_idle:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco_bench_sources ECO_VARIANT=patched ECO_BENCH_DIR=$(ECO_IDLE)
	@rm -rf $(ECO_IDLE_BAD) && cp -r tests/cases/unit_ingest_idle $(ECO_IDLE_BAD)
	@sed -i '/^\/\//!s/ffff$$/fffe/' $(ECO_IDLE_BAD)/lines.hex
	@test $$(grep -c 'fffe$$' $(ECO_IDLE_BAD)/lines.hex) -eq $$(grep -c -v '^//' $(ECO_IDLE_BAD)/lines.hex)
	@log=$(ECO_IDLE)/idle.log; start=$$(date +%s.%N); \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco_unit_run ECO_LIST=$(ECO_IDLE)/patched/ttp_ingest_tb.f \
	  ECO_PLUSARGS=+ingest_case=unit_ingest_idle > $$log 2>&1; status=$$?; seconds=$$($(ECO_TIME)); \
	grep -E '^(unit_ingest_idle|BENCH|ERROR)' $$log | head -5; echo "unit_ingest_idle: $$seconds s"; \
	test $$status -eq 0 && grep -q '^BENCH PASS$$' $$log && ! grep -q '^BENCH FAIL' $$log \
	  && grep -q '^unit_ingest_idle: 65541 frames against the model$$' $$log || exit 1
	@log=$(ECO_IDLE)/idle_early.log; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco_unit_run ECO_LIST=$(ECO_IDLE)/patched/ttp_ingest_tb.f \
	  ECO_PLUSARGS=+ingest_case=../../$(ECO_IDLE_BAD) > $$log 2>&1; \
	grep -E '^(ERROR|BENCH)' $$log | head -3; \
	grep -q '^ERROR: ../../$(ECO_IDLE_BAD) line 1 frame 65534: valid 1 pm_wake 0 pm_idle 1, the model gives 1 0 0$$' $$log \
	  && grep -q '^BENCH FAIL$$' $$log && echo "eco_unit_idle: the case fails with IDLE_FRAMES at 65,534, as it must"
