# top-level bench runs outside the sign-off bench, on the RTL
EXTRA_DIR ?= build/bench_extra
FRAME_LIMIT ?= 155000

# the whole-frame bound of the watershed's split method, to be set to the specification's figure
FRAME_BOUND ?= 75000

BOUND_CASES ?= watershed_bound watershed_spiral watershed_peaks watershed_nested

# Poppy builds the bench with Verilator's options, as the sign-off bench is run. Its four-state run
# is not used here, because the RTL's assertions fail on unknown registers at the first clock edge.
RTL_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
EXTRA_BUILD = poppy verilate --binary --timing -j $(THREADS) --top-module ttp_tb --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Mdir $(EXTRA_DIR)/obj \
  $(RTL_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  $(RTL_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(RTL_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(RTL_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(RTL_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(RTL_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(RTL_FILES) tb/ttp_tb.sv $(EXTRA_FILES)

.PHONY: bound_sim

# Each worst case of the watershed against the frame period (FRAME_LIMIT) and the derived bound
# (FRAME_BOUND). A case fails on a report that differs from the model's, on a frame over either
# figure, and on a run that ends without its frame time.
bound_sim:
	@mkdir -p $(EXTRA_DIR)
	$(EXTRA_BUILD) > $(EXTRA_DIR)/build.log 2>&1 || { tail -20 $(EXTRA_DIR)/build.log; exit 1; }
	@failed=0; \
	printf '%-18s %10s %10s %10s  %s\n' case frame_cycles limit bound result; \
	for name in $(BOUND_CASES); do \
	  log=$(EXTRA_DIR)/$$name.log; \
	  $(EXTRA_DIR)/obj/Vttp_tb +test=$$name +period_ns=6.45 +frame_limit=$(FRAME_LIMIT) > $$log 2>&1; \
	  status=$$?; \
	  cycles=$$(sed -n 's/^FIGURE frame_cycles \([0-9][0-9]*\)$$/\1/p' $$log); \
	  open=$$(sed -n 's/^frame open for \([0-9][0-9]*\) cycles.*/\1/p' $$log); \
	  result=""; \
	  grep -q '^BENCH FAIL' $$log && result="$$result bench-fail"; \
	  if [ -z "$$cycles" ]; then \
	    result="$$result no-figure"; cycles="$${open:+>}$${open:-none}"; \
	  else \
	    [ $$cycles -gt $(FRAME_LIMIT) ] && result="$$result over-limit"; \
	    [ $$cycles -gt $(FRAME_BOUND) ] && result="$$result over-bound"; \
	  fi; \
	  grep -q '^BOUND PASS$$' $$log || result="$$result no-pass"; \
	  [ $$status -eq 0 ] || result="$$result exit-$$status"; \
	  if [ -n "$$result" ]; then failed=1; result="FAIL:$$result"; else result=pass; fi; \
	  printf '%-18s %10s %10s %10s  %s\n' $$name "$$cycles" $(FRAME_LIMIT) $(FRAME_BOUND) "$$result"; \
	done; \
	test $$failed -eq 0
