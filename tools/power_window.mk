# busy window of the tracking clock: its check against the bench, its power and drop, and the current
# profile on the routed netlist
BUSY_CONFIG := signoff/$(TOP)_busy.toml
BUSY_DIR ?= build/busy_window
BUSY_RUN ?= build/signoff_busy
BUSY_BENCH_LOG := $(BUSY_DIR)/workload.log
PROFILE_DIR ?= build/profile
PROFILE_CORNER := typ_1p20V_25C

.PHONY: busy_window_bench busy_window_check busy_window_check_fail busy_power current_profile current_profile_decaps profile_session

# The window monitor is bound into the bench, which the sign-off bench does not allow, so the
# workload runs again in the extra bench build with the monitor added.
busy_window_bench:
	@mkdir -p $(BUSY_DIR)
	@$(MAKE) --no-print-directory bound_sim EXTRA_DIR=$(BUSY_DIR)/bench BOUND_CASES= \
	  EXTRA_FILES=$(BENCH_DIR)/ttp_tb_busy_window.sv > $(BUSY_DIR)/bench.log 2>&1 || { tail -5 $(BUSY_DIR)/bench.log; exit 1; }
	@$(BUSY_DIR)/bench/obj/Vttp_tb +test=workload +period_ns=6.45 > $(BUSY_BENCH_LOG) 2>&1; status=$$?; \
	  grep -E "^BENCH (PASS|FAIL)" $(BUSY_BENCH_LOG); \
	  test $$status -eq 0 && grep -q '^BENCH PASS$$' $(BUSY_BENCH_LOG) && ! grep -q '^BENCH FAIL' $(BUSY_BENCH_LOG)

busy_window_check: busy_window_bench
	python3 scripts/check_busy_window.py --config $(BUSY_CONFIG) --log $(BUSY_BENCH_LOG)

# a copy of the configuration with its window one cycle late must fail the check
busy_window_check_fail: busy_window_bench
	@awk '/^(from_ns|to_ns) = /{ printf "%s = %.3f\n", $$1, $$3 + 6.45; next } { print }' $(BUSY_CONFIG) \
	  > $(BUSY_DIR)/shifted.toml
	@! cmp -s $(BUSY_CONFIG) $(BUSY_DIR)/shifted.toml || { echo "busy window: no window to shift in $(BUSY_CONFIG)"; exit 1; }
	@python3 scripts/check_busy_window.py --config $(BUSY_DIR)/shifted.toml --log $(BUSY_BENCH_LOG) \
	  > $(BUSY_DIR)/shifted.log 2>&1; status=$$?; cat $(BUSY_DIR)/shifted.log; \
	  test $$status -ne 0 && grep -q '^BUSY WINDOW FAIL: from_ns' $(BUSY_DIR)/shifted.log \
	  && echo "busy window: the shifted copy failed, as expected" \
	  || { echo "busy window: the shifted copy did not fail"; exit 1; }

# power and static drop over the busy window, on the layout that the build left
busy_power:
	signoff run $(BUSY_CONFIG) --only power,ir -j 2 --out $(BUSY_RUN)

# Current of each supply in windows of the workload on the routed netlist, the on-die capacitance and
# a first-cycle droop estimate. Each window is a separate simulation, since the timer reads one dump
# a window. The busy mean comes from the drop reports of busy_power, and the parasitics and
# constraints from make views.
PROFILE_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PROFILE_SIM = poppy sim --threads 1 +define+FUNCTIONAL -nospecify \
  $(PROFILE_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  -v $(PROFILE_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  -v $(PROFILE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  -v $(PROFILE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  -v $(PROFILE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  -v $(PROFILE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(FLOW_DIR)/eco/$(TOP).v $(BENCH_DIR)/ttp_tb.sv tests/power/ttp_profile_tb.sv --top ttp_profile_tb \
  +period_ns=6.45 +test=workload
PROFILE_LAYOUT ?= $(VIEWS_LAYOUT)
PROFILE_TIMER = env VIEWS_LAYOUT=$(PROFILE_LAYOUT) VIEWS_DIR=$(VIEWS_DIR) openroad -threads 1 -exit -no_init

current_profile:
	@for file in $(VIEWS_DIR)/$(TOP)_$(PROFILE_CORNER).spef $(VIEWS_DIR)/$(TOP)_func.sdc; do \
	  test -f $$file || { echo "profile: no $$file, run make views first"; exit 1; }; done
	@test -f $(BUSY_RUN)/ir/VDDT.log || { echo "profile: no drop reports in $(BUSY_RUN), run make busy_power first"; exit 1; }
	python3 scripts/current_profile.py --config $(BUSY_CONFIG) --run $(BUSY_RUN) --out $(PROFILE_DIR) \
	  --simulate "$(PROFILE_SIM)" --timer "$(PROFILE_TIMER)"

# Three decap cells added to a copy of the layout must be counted by master and supply, over the
# counts of the layout itself.
PROFILE_DECAPS := $(PROFILE_DIR)_decaps
current_profile_decaps:
	@mkdir -p $(PROFILE_DECAPS)/base
	@PROFILE_STEP=capacitance PROFILE_DIR=$(PROFILE_DECAPS)/base $(MAKE) --no-print-directory profile_session \
	  > $(PROFILE_DECAPS)/base/count.log 2>&1 || { tail -5 $(PROFILE_DECAPS)/base/count.log; exit 1; }
	@DECAP_DEF=$(PROFILE_DECAPS)/$(TOP).def $(PROFILE_TIMER) tests/power/add_decaps.tcl > $(PROFILE_DECAPS)/add.log 2>&1 \
	  || { tail -5 $(PROFILE_DECAPS)/add.log; exit 1; }
	@PROFILE_STEP=capacitance PROFILE_DIR=$(PROFILE_DECAPS) $(MAKE) --no-print-directory profile_session \
	  PROFILE_LAYOUT=$(PROFILE_DECAPS)/$(TOP).def > $(PROFILE_DECAPS)/count.log 2>&1 \
	  || { tail -5 $(PROFILE_DECAPS)/count.log; exit 1; }
	@awk -F'\t' 'FNR == 1 { next } FILENAME == ARGV[1] { base[$$1 FS $$2] = $$3; next } \
	  { added = $$3 - base[$$1 FS $$2]; if (added) printf "%s\t%s\t%d\n", $$1, $$2, added }' \
	  $(PROFILE_DECAPS)/base/decaps.tsv $(PROFILE_DECAPS)/decaps.tsv | sort > $(PROFILE_DECAPS)/added.tsv
	@cat $(PROFILE_DECAPS)/added.tsv
	@printf 'sg13g2_decap_4\tVDD\t2\nsg13g2_decap_8\tVDDT\t1\n' | cmp -s - $(PROFILE_DECAPS)/added.tsv \
	  && echo "profile: the added decap cells were counted" || { echo "profile: the added decap cells were miscounted"; exit 1; }
profile_session:
	$(PROFILE_TIMER) scripts/current_profile.tcl
