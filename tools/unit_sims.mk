# unit benches in four states with Poppy, one thread each so that runs repeat exactly
UNIT_DIR ?= build/unit_sims
UNIT_BENCH_DIR ?= $(BENCH_DIR)/unit
UNIT_BENCHES ?= $(basename $(notdir $(wildcard $(UNIT_BENCH_DIR)/*_tb.sv)))
UNIT_PLUSARGS ?=

.PHONY: unit_sims unit_sims_fail

# A bench passes on exit 0 with its BENCH PASS line and no BENCH FAIL line. A bench without its
# file list (NAME.f beside it), or one that stops or times out, fails.
unit_sims:
	@mkdir -p $(UNIT_DIR)
	@failed=0; \
	for name in $(UNIT_BENCHES); do \
	  log=$(UNIT_DIR)/$$name.log; \
	  if [ ! -f $(UNIT_BENCH_DIR)/$$name.f ]; then \
	    printf '%-22s FAIL: no file list $(UNIT_BENCH_DIR)/%s.f\n' $$name $$name; failed=1; continue; \
	  fi; \
	  timeout 1800 poppy sim --threads 1 --build-threads 1 -f $(UNIT_BENCH_DIR)/$$name.f --top $$name \
	    $(UNIT_PLUSARGS) > $$log 2>&1; \
	  status=$$?; \
	  result=""; \
	  [ $$status -eq 0 ] || result="$$result exit-$$status"; \
	  grep -q '^BENCH FAIL' $$log && result="$$result bench-fail"; \
	  grep -q '^BENCH PASS$$' $$log || result="$$result no-pass-line"; \
	  if [ -n "$$result" ]; then \
	    failed=1; \
	    printf '%-22s FAIL:%s (%s)\n' $$name "$$result" $$log; \
	    grep -E '^(FAIL|  )|rror' $$log | head -5 | sed 's/^/    /'; \
	  else \
	    printf '%-22s pass\n' $$name; \
	  fi; \
	done; \
	test $$failed -eq 0

# One expected label of the watershed's triple case is changed in a copy of the cases, and the
# target passes only when unit_sims then fails on that bench.
UNIT_FAIL_DIR := $(UNIT_DIR)_fail
unit_sims_fail:
	@rm -rf $(UNIT_FAIL_DIR) && mkdir -p $(UNIT_FAIL_DIR)
	@cp -r tests/cases/unit_labeler $(UNIT_FAIL_DIR)/cases
	@python3 -c 'import sys; p = sys.argv[1]; lines = open(p).read().splitlines(); \
	  i = next(n for n, w in enumerate(lines) if not w.startswith("//") and int(w, 16)); \
	  lines[i] = "%016x" % (int(lines[i], 16) ^ 1); open(p, "w").write("\n".join(lines) + "\n")' \
	  $(UNIT_FAIL_DIR)/cases/triple/ws.hex
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) unit_sims UNIT_DIR=$(UNIT_FAIL_DIR) UNIT_BENCHES=ttp_watershed_tb \
	  UNIT_PLUSARGS=+cases=$(UNIT_FAIL_DIR)/cases/ > $(UNIT_FAIL_DIR).log 2>&1; status=$$?; \
	  cat $(UNIT_FAIL_DIR).log; \
	  test $$status -ne 0 && grep -q '^ttp_watershed_tb .*FAIL: exit-1 bench-fail no-pass-line' $(UNIT_FAIL_DIR).log \
	  && grep -q 'FAIL triple: labels' $(UNIT_FAIL_DIR)/ttp_watershed_tb.log \
	  && echo "unit_sims failed as expected on the changed label" \
	  || { echo "unit_sims did not fail on the changed label"; exit 1; }

# IDLE_FRAMES at 65,535 on the ingest unit bench, over 67 million cycles. A copy of the case whose lines
# set IDLE_FRAMES to 65,534 must then fail, at the 65,534th quiet frame.
UNIT_IDLE_DIR := $(UNIT_DIR)_idle
UNIT_IDLE_BAD := $(UNIT_IDLE_DIR)/idle_early

.PHONY: unit_idle

unit_idle:
	@rm -rf $(UNIT_IDLE_DIR) && mkdir -p $(UNIT_IDLE_DIR)
	@cp -r tests/cases/unit_ingest_idle $(UNIT_IDLE_BAD)
	@sed -i '/^\/\//!s/ffff$$/fffe/' $(UNIT_IDLE_BAD)/lines.hex
	@test $$(grep -c 'fffe$$' $(UNIT_IDLE_BAD)/lines.hex) -eq $$(grep -c -v '^//' $(UNIT_IDLE_BAD)/lines.hex)
	@log=$(UNIT_IDLE_DIR)/idle.log; start=$$(date +%s); \
	poppy sim --threads 1 --build-threads 1 -f $(UNIT_BENCH_DIR)/ttp_ingest_tb.f --top ttp_ingest_tb \
	  +ingest_case=unit_ingest_idle > $$log 2>&1; status=$$?; \
	grep -E '^(unit_ingest_idle|BENCH|ERROR)' $$log | head -5; echo "unit_ingest_idle: $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 0 && grep -q '^BENCH PASS$$' $$log && ! grep -q '^BENCH FAIL' $$log \
	  && grep -q '^unit_ingest_idle: 65541 frames against the model$$' $$log || exit 1
	@log=$(UNIT_IDLE_DIR)/idle_early.log; \
	poppy sim --threads 1 --build-threads 1 -f $(UNIT_BENCH_DIR)/ttp_ingest_tb.f --top ttp_ingest_tb \
	  +ingest_case=../../$(UNIT_IDLE_BAD) > $$log 2>&1; \
	grep -E '^(ERROR|BENCH)' $$log | head -3; \
	grep -q '^ERROR: ../../$(UNIT_IDLE_BAD) line 1 frame 65534: valid 1 pm_wake 0 pm_idle 1, the model gives 1 0 0$$' $$log \
	  && grep -q '^BENCH FAIL$$' $$log && echo "unit_idle: the case fails with IDLE_FRAMES at 65,534, as it must"
