# top-level bench runs outside the sign-off bench, on the RTL
EXTRA_DIR ?= build/bench_extra
FRAME_LIMIT ?= 155000

# worst case of a whole frame, derived in the specification's frame schedule
FRAME_BOUND ?= 85660

BOUND_CASES ?= watershed_bound watershed_spiral watershed_peaks watershed_nested

# Poppy builds the bench with Verilator's options, as the sign-off bench is run. Its four-state
# simulator (poppy sim) passed the workload, sleep and watershed_nested runs with the same frame
# times, at three times the run time, so the worst cases keep the two-state build.
RTL_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
EXTRA_BUILD = poppy verilate --binary --timing -j $(THREADS) --top-module ttp_tb --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Mdir $(EXTRA_DIR)/obj \
  $(RTL_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  $(RTL_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(RTL_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(RTL_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(RTL_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(RTL_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(RTL_FILES) $(BENCH_DIR)/ttp_tb.sv $(BENCH_DIR)/ttp_tb_sleep_clock.sv $(EXTRA_FILES)

.PHONY: bound_sim bound_sim_fail sleep_clock sleep_clock_fail

# the tracking clock check on the sleep and resets cases, which the sign-off bench cannot carry
sleep_clock:
	@$(MAKE) --no-print-directory bound_sim EXTRA_DIR=$(EXTRA_DIR)_sleep BOUND_CASES= \
	  > $(EXTRA_DIR)_sleep.log 2>&1 || { tail -5 $(EXTRA_DIR)_sleep.log; exit 1; }
	@for name in sleep resets; do \
	  log=$(EXTRA_DIR)_sleep/$$name.log; \
	  $(EXTRA_DIR)_sleep/obj/Vttp_tb +test=$$name +period_ns=6.45 > $$log 2>&1; status=$$?; \
	  grep -E "^BENCH (PASS|FAIL)" $$log; \
	  test $$status -eq 0 && grep -q '^BENCH PASS$$' $$log && ! grep -q '^BENCH FAIL' $$log || exit 1; \
	done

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

# a frame limit below the workload's frame time must fail the target
bound_sim_fail:
	@$(MAKE) --no-print-directory bound_sim EXTRA_DIR=$(EXTRA_DIR)_fail BOUND_CASES=workload FRAME_LIMIT=10000 \
	  > $(EXTRA_DIR)_fail.log 2>&1; status=$$?; tail -2 $(EXTRA_DIR)_fail.log; \
	  test $$status -ne 0 && grep -q '^workload .*FAIL: over-limit' $(EXTRA_DIR)_fail.log

# The tracking clock check must fail when the gate's enable is forced on, from time zero (in the
# first reset) and once the sleep run is asleep with the request high.
FORCE_GATE := $(EXTRA_DIR)_clock/force_gate.sv
sleep_clock_fail:
	@mkdir -p $(dir $(FORCE_GATE))
	@printf '%s\n' 'module ttp_tb_force_gate;' '  string mode;' '  initial begin' \
	  '    void'"'"'($$value$$plusargs("force_gate=%s", mode));' \
	  '    if (mode == "asleep") begin' '      wait (ttp_tb.released);' '      #20000;' \
	  '      wait (ttp_tb.pm_sleep_req === 1'"'"'b1 && ttp_tb.pm_sleep_ack === 1'"'"'b1);' '    end' \
	  '    force ttp_tb.dut.u_trk_clock_gate.enable = 1'"'"'b1;' '  end' 'endmodule' \
	  'bind ttp_tb ttp_tb_force_gate u_force_gate();' > $(FORCE_GATE)
	@$(MAKE) --no-print-directory bound_sim EXTRA_DIR=$(EXTRA_DIR)_clock EXTRA_FILES=$(FORCE_GATE) BOUND_CASES= \
	  > $(EXTRA_DIR)_clock/build_make.log 2>&1 || { tail -5 $(EXTRA_DIR)_clock/build_make.log; exit 1; }
	@for mode in reset asleep; do \
	  log=$(EXTRA_DIR)_clock/sleep_$$mode.log; \
	  $(EXTRA_DIR)_clock/obj/Vttp_tb +test=sleep +period_ns=6.45 +force_gate=$$mode > $$log 2>&1; \
	  grep '^BENCH FAIL' $$log || { echo "forced $$mode: the check did not fail"; exit 1; }; \
	  grep -q '^BENCH FAIL: tracking clock ran' $$log || exit 1; \
	done

# The clock stop check (tb/ttp_tb_clock_stop.sv) on the new cases and the nine sign-off runs. Every run
# expects the clock to stop within CLOCK_STOP_EXPECT cycles of the report of the newest frame and within
# CLOCK_STOP_WAKE cycles of a wake, and prints the share of clk_core cycles in which the tracking clock ran.
CLOCK_STOP_DIR := $(EXTRA_DIR)_clock_stop
CLOCK_STOP_EXPECT ?= 4
CLOCK_STOP_WAKE ?= 12
CLOCK_STOP_CASES ?= clock_stop_first_cycle clock_stop_report_held clock_stop_drop clock_stop_afe_reset \
  clock_stop_sleep clock_stop_resets workload resets backpressure sleep labels dense large watershed registers

.PHONY: clock_stop clock_stop_build clock_stop_check_fail

clock_stop_build:
	@$(MAKE) --no-print-directory bound_sim EXTRA_DIR=$(CLOCK_STOP_DIR) BOUND_CASES= \
	  EXTRA_FILES="$(BENCH_DIR)/ttp_tb_clock_stop.sv $(BENCH_DIR)/ttp_tb_gate_terms.sv" > $(CLOCK_STOP_DIR).log 2>&1 || { tail -20 $(CLOCK_STOP_DIR).log; exit 1; }

clock_stop: clock_stop_build
	@failed=0; \
	printf '%-24s %8s  %s\n' run share result; \
	for name in $(CLOCK_STOP_CASES); do \
	  log=$(CLOCK_STOP_DIR)/$$name.log; \
	  more=; test $$name = clock_stop_first_cycle && more=+clock_stop_first; \
	  $(CLOCK_STOP_DIR)/obj/Vttp_tb +test=$$name +period_ns=6.45 +clock_stop_expect=$(CLOCK_STOP_EXPECT) \
	    +clock_stop_wake=$(CLOCK_STOP_WAKE) $$more \
	    > $$log 2>&1; \
	  status=$$?; \
	  share=$$(sed -n 's/^FIGURE trk_clock_share \([0-9.]*\)$$/\1/p' $$log); \
	  if [ $$status -eq 0 ] && grep -q '^BENCH PASS$$' $$log && ! grep -q '^BENCH FAIL' $$log && [ -n "$$share" ]; then \
	    result=pass; \
	  else \
	    failed=1; result="FAIL: $$(grep -m1 '^BENCH FAIL' $$log || echo "exit $$status, no verdict or figure")"; \
	  fi; \
	  printf '%-24s %8s  %s\n' $$name "$${share:-none}" "$$result"; \
	done; \
	test $$failed -eq 0

# a tracking register forced to change while the clock is stopped must fail the check
clock_stop_check_fail: clock_stop_build
	@log=$(CLOCK_STOP_DIR)/forced.log; \
	$(CLOCK_STOP_DIR)/obj/Vttp_tb +test=clock_stop_report_held +period_ns=6.45 +clock_stop_force > $$log 2>&1; \
	grep -m1 '^BENCH FAIL' $$log || { echo "forced register: the check did not fail"; exit 1; }; \
	grep -q '^BENCH FAIL: tracking register changed while the clock was stopped' $$log

# Every covered term of the domain gate's enable forced to 1 in a stop must fail its check.
GATE_TERMS := owner delta report_valid drop_event busy

.PHONY: gate_terms_fail

gate_terms_fail: clock_stop_build
	@failed=0; \
	for term in $(GATE_TERMS); do \
	  log=$(CLOCK_STOP_DIR)/forced_$$term.log; \
	  $(CLOCK_STOP_DIR)/obj/Vttp_tb +test=clock_stop_report_held +period_ns=6.45 +gate_terms_force=$$term > $$log 2>&1; \
	  line=$$(grep -m1 '^BENCH FAIL' $$log); \
	  case "$$line" in \
	    "BENCH FAIL: gate term: "*) echo "forced $$term: $$line" ;; \
	    *) echo "forced $$term: the check did not fail (first failure: $${line:-none})"; failed=1 ;; \
	  esac; \
	done; \
	test $$failed -eq 0


# The top-level runs beyond the sign-off bench's twelve that are not clock stop cases, on the RTL
# (Verilator build) and on the synthesized and routed netlists (Poppy, four states). Each passes on
# exit 0 with BENCH PASS and no BENCH FAIL.
EXTRA_CASES ?= touch_threshold register_limits afe_reset_phases
EXTRA_CASES_DIR := $(EXTRA_DIR)_cases
EXTRA_CASES_NETLISTS ?= $(FLOW_DIR)/synth/$(TOP).v $(FLOW_DIR)/eco/$(TOP).v

.PHONY: extra_cases

extra_cases:
	@$(MAKE) --no-print-directory bound_sim EXTRA_DIR=$(EXTRA_CASES_DIR) BOUND_CASES= \
	  > $(EXTRA_CASES_DIR).log 2>&1 || { tail -20 $(EXTRA_CASES_DIR).log; exit 1; }
	@verdict() { if [ $$1 -eq 0 ] && grep -q '^BENCH PASS$$' $$2 && ! grep -q '^BENCH FAIL' $$2; then echo pass; \
	  else echo "FAIL: $$(grep -m1 '^BENCH FAIL' $$2 || echo "exit $$1, no verdict") ($$2)"; fi; }; \
	for name in $(EXTRA_CASES); do \
	  log=$(EXTRA_CASES_DIR)/$$name.log; \
	  $(EXTRA_CASES_DIR)/obj/Vttp_tb +test=$$name +period_ns=6.45 > $$log 2>&1; \
	  echo "$$name on the RTL: $$(verdict $$? $$log)"; \
	  for netlist in $(EXTRA_CASES_NETLISTS); do \
	    log=$(EXTRA_CASES_DIR)/$${name}_$$(basename $$(dirname $$netlist)).log; \
	    $(NETLIST_SIM) $$netlist $(BENCH_DIR)/ttp_tb.sv --top ttp_tb +test=$$name +period_ns=6.45 > $$log 2>&1; \
	    echo "$$name on $$netlist: $$(verdict $$? $$log)"; \
	  done; \
	done > $(EXTRA_CASES_DIR)/results.txt; \
	cat $(EXTRA_CASES_DIR)/results.txt; \
	! grep -q ': FAIL' $(EXTRA_CASES_DIR)/results.txt
