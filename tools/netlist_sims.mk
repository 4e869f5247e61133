# netlist simulations: scan shift, power-up and sleep, in four states with Poppy
# The routed netlist after the ECO stage is taken unless SIM_NETLIST names another, with its DEF beside
# it for the supplies.
NETLIST_STAGE ?= eco
SIM_NETLIST ?= $(FLOW_DIR)/$(NETLIST_STAGE)/$(TOP).v
SIM_DEF ?= $(SIM_NETLIST:.v=.def)
SIM_DIR ?= build/netlist_sims
SIM_INCLUDE := $(SIM_DIR)/include
SIM_DEFECTS := $(SIM_DIR)/defects

# kit cells without timing, SRAMs in their functional form, one thread so that runs repeat exactly
KIT_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
NETLIST_SIM = poppy sim --threads 1 +define+FUNCTIONAL -nospecify \
  $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  -v $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  -v $(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  -v $(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  -v $(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  -v $(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  +incdir+$(SIM_INCLUDE)

SCAN_BENCH = tests/scan/ttp_scan_tb.sv --top ttp_scan_tb +seed=1
POWER_UP_BENCH = tests/power_up/ttp_power_up_tb.sv --top ttp_power_up_tb +period_ns=6.45
SLEEP_RUN = tb/ttp_tb.sv tests/sleep/ttp_sleep_tb.sv --top ttp_sleep_tb +period_ns=6.45
SLEEP_BENCH = $(SLEEP_RUN) +test=sleep

.PHONY: netlist_sims scan_sim power_up_sim sleep_sim netlist_sims_fail

# a layout stage writes its netlist and DEF with its database
$(FLOW_DIR)/%/$(TOP).v: $(FLOW_DIR)/%/$(TOP).odb ;
$(FLOW_DIR)/%/$(TOP).def: $(FLOW_DIR)/%/$(TOP).odb ;

$(SIM_INCLUDE)/inputs: $(SIM_NETLIST) $(SIM_DEF) tests/netlist/netlist.py FORCE
	$(stamp)
$(SIM_INCLUDE)/sleep_nets.svh: $(SIM_INCLUDE)/inputs
	python3 tests/netlist/netlist.py headers $(SIM_NETLIST) --def $(SIM_DEF) --out $(@D) > $(@D)/netlist.log
	cat $(@D)/netlist.log

# registers and latches that lose their state with VDDT
$(SIM_INCLUDE)/state_inputs: $(SIM_NETLIST) $(SIM_DEF) tests/netlist/netlist.py tests/sleep/tracking_state.py FORCE
	$(stamp)
$(SIM_INCLUDE)/tracking_state.svh: $(SIM_INCLUDE)/state_inputs
	python3 tests/sleep/tracking_state.py state $(SIM_NETLIST) --def $(SIM_DEF) --out $(@D)

# run LOG, PASS WORD, simulator arguments: passes on exit 0 with the pass line
define netlist_run
	@mkdir -p $(SIM_DIR)
	@echo "$(NETLIST_SIM) $(3) > $(SIM_DIR)/$(1).log"
	@$(NETLIST_SIM) $(3) > $(SIM_DIR)/$(1).log 2>&1; status=$$?; \
	  grep -E '^(chain|power controller|before reset|asleep|wake|awake|sleep [0-9]|SLEEP FAULT|BENCH|[0-9]+ (sleep|tracker)|unclamped|$(2))' $(SIM_DIR)/$(1).log; \
	  test $$status -eq 0 && grep -q '^$(2) PASS$$' $(SIM_DIR)/$(1).log
endef

# run LOG, FAIL WORD, expected line, simulator arguments: passes only when the bench fails as expected
define netlist_miss
	@mkdir -p $(SIM_DIR)
	@echo "$(NETLIST_SIM) $(4) > $(SIM_DIR)/$(1).log"
	@$(NETLIST_SIM) $(4) > $(SIM_DIR)/$(1).log 2>&1; status=$$?; \
	  grep -E '$(3)' $(SIM_DIR)/$(1).log | head -3; \
	  test $$status -ne 0 && grep -q '^$(2) FAIL$$' $(SIM_DIR)/$(1).log && grep -Eq '$(3)' $(SIM_DIR)/$(1).log \
	  && echo "$(1): failed as expected" || { echo "$(1): did not fail as expected"; exit 1; }
endef

scan_sim: $(SIM_INCLUDE)/sleep_nets.svh
	$(call netlist_run,scan,SCAN,$(SIM_NETLIST) $(SCAN_BENCH))

power_up_sim: $(SIM_INCLUDE)/sleep_nets.svh
	$(call netlist_run,power_up,POWER-UP,$(SIM_NETLIST) $(POWER_UP_BENCH))

sleep_sim: $(SIM_INCLUDE)/sleep_nets.svh $(SIM_INCLUDE)/tracking_state.svh
	$(call netlist_run,sleep,SLEEP,$(SIM_NETLIST) $(SLEEP_BENCH))

netlist_sims: scan_sim power_up_sim sleep_sim

# each bench on a bad input
$(SIM_DEFECTS)/broken_chain.v: $(SIM_INCLUDE)/sleep_nets.svh
	@mkdir -p $(@D)
	python3 tests/netlist/netlist.py defect $(SIM_NETLIST) --out $@ --break-chain 7
$(SIM_DEFECTS)/cut_reset.v: $(SIM_INCLUDE)/sleep_nets.svh
	@mkdir -p $(@D)
	python3 tests/netlist/netlist.py defect $(SIM_NETLIST) --out $@ --cut-reset pm_idle
$(SIM_DEFECTS)/bypassed_clamp.v: $(SIM_INCLUDE)/sleep_nets.svh
	@mkdir -p $(@D)
	python3 tests/netlist/netlist.py defect $(SIM_NETLIST) --out $@ --bypass-clamp 'u_clamp_drop_event/g_bit[0].u_and'

# The sleep case with one bit changed in the expected report of packet 3, the first after the first
# wake. The bench reads its case under tests/cases, so the copy is named by a path relative to it.
WRONG_FRAME_PACKET := 3
$(SIM_DEFECTS)/wrong_frame/trk.hex: tests/sleep/tracking_state.py FORCE
	@mkdir -p $(SIM_DEFECTS)
	python3 tests/sleep/tracking_state.py case sleep --packet $(WRONG_FRAME_PACKET) --out $(@D)
WRONG_FRAME_CASE = $(shell realpath -m --relative-to=tests/cases $(SIM_DEFECTS)/wrong_frame)

$(SIM_DEFECTS)/port_reset.v: $(SIM_INCLUDE)/tracking_state.svh
	@mkdir -p $(@D)
	python3 tests/sleep/tracking_state.py port-reset $(SIM_NETLIST) --out $@ --register 'u_trk/u_tracker/track_valid[0]$$_DFFE_PP0P_'

netlist_sims_fail: $(SIM_DEFECTS)/port_reset.v $(SIM_DEFECTS)/broken_chain.v $(SIM_DEFECTS)/cut_reset.v $(SIM_DEFECTS)/bypassed_clamp.v \
  $(SIM_INCLUDE)/tracking_state.svh $(SIM_DEFECTS)/wrong_frame/trk.hex
	$(call netlist_miss,scan_mode_low,SCAN,^chain  3: .*FAIL$$,$(SIM_NETLIST) $(SCAN_BENCH) +scan_mode_low)
	$(call netlist_miss,broken_chain,SCAN,^chain  7: .*FAIL$$,$(SIM_DEFECTS)/broken_chain.v $(SCAN_BENCH))
	$(call netlist_miss,cut_reset,POWER-UP,^asleep after reset: .*pm_idle.*FAIL$$,$(SIM_DEFECTS)/cut_reset.v $(POWER_UP_BENCH))
	$(call netlist_miss,bypassed_clamp,SLEEP,^SLEEP FAULT: unknown always-on registers.*drop_pulse_q,$(SIM_DEFECTS)/bypassed_clamp.v $(SLEEP_BENCH))
	$(call netlist_miss,port_reset,SLEEP,^SLEEP FAULT: 1 tracking registers out of reset while VDDT is off: u_trk/u_tracker/track_valid\[0\],$(SIM_DEFECTS)/port_reset.v $(SLEEP_BENCH))
	$(call netlist_miss,wrong_frame,SLEEP,^BENCH FAIL: tracker beat [0-9]+ of packet $(WRONG_FRAME_PACKET):,$(SIM_NETLIST) $(SLEEP_RUN) +test=$(WRONG_FRAME_CASE))
