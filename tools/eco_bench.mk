# simulator commands of the ECO bench targets in eco/bench.mk

# top-level bench with Verilator's options, as the sign-off bench is built: ECO_RTL names the RTL copy
# and ECO_OBJ the build folder
ECO_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
ECO_TOP_BUILD = poppy verilate --binary --timing -j 4 --top-module ttp_tb --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
  -Mdir $(ECO_OBJ) \
  $(ECO_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  $(ECO_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(ECO_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(ECO_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(ECO_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(ECO_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(addprefix $(ECO_RTL)/,$(RTL_FILES)) tb/ttp_tb.sv
ECO_TOP_BINARY = $(ECO_OBJ)/Vttp_tb

# ingest unit bench in four states on one thread: ECO_LIST names its file list
ECO_UNIT_SIM = poppy sim --threads 1 --build-threads 1 -f $(ECO_LIST) --top ttp_ingest_tb

# The new top-level runs on a netlist, by default the routed one of the flow folder: with the ECO's
# settings (make eco_script SCRIPT=eco_netlist_cases) that is the ECO's routed netlist, and the
# synthesized netlist of the patched RTL follows.
ECO_NETLISTS ?= $(SIM_NETLIST) $(FLOW_DIR)/synth/$(TOP).v
eco_netlist_cases:
	@mkdir -p $(SIM_DIR)
	@failed=0; \
	for netlist in $(ECO_NETLISTS); do \
	  for name in $(ECO_BENCH_RUNS); do \
	    log=$(SIM_DIR)/eco_$${name}_$$(basename $$(dirname $$netlist)).log; \
	    $(NETLIST_SIM) $$netlist tb/ttp_tb.sv --top ttp_tb +test=$$name +period_ns=6.45 > $$log 2>&1; status=$$?; \
	    if [ $$status -eq 0 ] && grep -q '^BENCH PASS$$' $$log && ! grep -q '^BENCH FAIL' $$log; then \
	      echo "$$name on $$netlist: pass"; \
	    else \
	      echo "$$name on $$netlist: FAIL ($$log)"; grep -m3 -E 'FAIL|rror' $$log; failed=1; \
	    fi; \
	  done; \
	done; \
	test $$failed -eq 0
