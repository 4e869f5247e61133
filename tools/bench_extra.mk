# top-level bench runs outside the sign-off bench, on the RTL
EXTRA_DIR ?= build/bench_extra
FRAME_LIMIT ?= 155000

# Poppy builds the bench with Verilator's options, as the sign-off bench is run. Its four-state run
# is not used here, because the RTL's assertions fail on unknown registers at the first clock edge.
RTL_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
EXTRA_BUILD = poppy verilate --binary --timing --top-module ttp_tb --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Mdir $(EXTRA_DIR)/obj \
  $(RTL_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  $(RTL_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(RTL_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(RTL_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(RTL_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(RTL_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(RTL_FILES) tb/ttp_tb.sv

.PHONY: bound_sim

# The watershed's longest chain against the frame period. The present design fails it, a miss that
# the bench notes list, and FRAME_LIMIT=700000 shows that the check passes a frame within its limit.
bound_sim:
	@mkdir -p $(EXTRA_DIR)
	$(EXTRA_BUILD) > $(EXTRA_DIR)/build.log 2>&1 || { tail -20 $(EXTRA_DIR)/build.log; exit 1; }
	@echo "$(EXTRA_DIR)/obj/Vttp_tb +test=watershed_bound +period_ns=6.45 +frame_limit=$(FRAME_LIMIT) > $(EXTRA_DIR)/watershed_bound.log"
	@$(EXTRA_DIR)/obj/Vttp_tb +test=watershed_bound +period_ns=6.45 +frame_limit=$(FRAME_LIMIT) \
	  > $(EXTRA_DIR)/watershed_bound.log 2>&1; status=$$?; \
	  grep -E '^(FIGURE|frame_cycles|[0-9]+ tracker|BENCH|BOUND)' $(EXTRA_DIR)/watershed_bound.log; \
	  test $$status -eq 0 && grep -q '^BOUND PASS$$' $(EXTRA_DIR)/watershed_bound.log
