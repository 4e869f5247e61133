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
