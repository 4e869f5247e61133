TOP := ttp
THREADS ?= 8
FLOW_DIR := build/flow

include tools/tools.mk

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_DIR ?= tb
SDC_FILES := $(wildcard constraints/*.sdc)

.PHONY: seam_bypass synth floorplan pdn place cts grt route eco gds check spare_table check_route check_sleep check_sleep_fail check_sleep_inverted test_check_route layout_script check_def test_check layout_pins tap_sources check_taps check_taps_fail release_pins pin_moves picture equivalence equivalence_final test_equivalence ci ci_function ci_unit ci_layout ci_early ci_equivalence ci_equivalence_final ci_check signoff check_record check_record_fail open_nets FORCE
synth: $(FLOW_DIR)/synth/$(TOP).v
floorplan: $(FLOW_DIR)/floorplan/$(TOP).odb
pdn: $(FLOW_DIR)/pdn/$(TOP).odb
place: $(FLOW_DIR)/place/$(TOP).odb
cts: $(FLOW_DIR)/cts/$(TOP).odb
grt: $(FLOW_DIR)/grt/$(TOP).odb
route: $(FLOW_DIR)/route/$(TOP).odb
eco: $(FLOW_DIR)/final/$(TOP).def
gds: $(FLOW_DIR)/final/$(TOP).gds

# Each stage depends on a stamp that holds the sums of its inputs. The stamp is rewritten only when a
# sum changes, so a stage is redone when its inputs' content changes, whatever their dates.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo "threads $(THREADS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(FLOW_DIR)/synth/inputs: $(RTL_FILES) $(SDC_FILES) tools/synth.tcl design.json FORCE
	$(stamp)
$(FLOW_DIR)/synth/$(TOP).v: $(FLOW_DIR)/synth/inputs
	printf '%s\n' $(RTL_FILES) > $(@D)/files.txt
	$(SYNTHESIZE) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }

# layout stages, each from the database of the one before
define layout_stage
$(FLOW_DIR)/$(1)/inputs: $(2) flow/setup.tcl flow/$(1).tcl $(wildcard flow/$(1)_*.tcl) $(SDC_FILES) FORCE
	$$(stamp)
$(FLOW_DIR)/$(1)/$(TOP).odb: $(FLOW_DIR)/$(1)/inputs
	$$(LAYOUT) flow/$(1).tcl > $$(@D)/$(1).log 2>&1 || { tail -20 $$(@D)/$(1).log; exit 1; }
endef

$(eval $(call layout_stage,floorplan,$(FLOW_DIR)/synth/$(TOP).v))
$(eval $(call layout_stage,pdn,$(FLOW_DIR)/floorplan/$(TOP).odb))
$(eval $(call layout_stage,scan_swap,$(FLOW_DIR)/pdn/$(TOP).odb))
$(eval $(call layout_stage,global_place,$(FLOW_DIR)/scan_swap/$(TOP).odb))
$(eval $(call layout_stage,scan_stitch,$(FLOW_DIR)/global_place/$(TOP).odb))
$(eval $(call layout_stage,place,$(FLOW_DIR)/scan_stitch/$(TOP).odb))
$(eval $(call layout_stage,cts,$(FLOW_DIR)/place/$(TOP).odb))
$(eval $(call layout_stage,grt,$(FLOW_DIR)/cts/$(TOP).odb))
$(eval $(call layout_stage,route,$(FLOW_DIR)/grt/$(TOP).odb))
$(eval $(call layout_stage,eco,$(FLOW_DIR)/route/$(TOP).odb))
# The sign-off extraction reads the layout from the DEF and joins a net's paths by their start points.
# On this spare tie net it left out the Metal2 wire that ends on the middle of the stacked via at the
# tie cell, so the net read as open while its shapes touch (make open_nets). Its routing is written
# again as one tree of paths with the same wires and vias.
WIRE_TREE_NETS := 'u_trk\/spare_9_5_low_b_net'
$(FLOW_DIR)/final/$(TOP).def: $(FLOW_DIR)/eco/$(TOP).odb scripts/def_wire_tree.py
	mkdir -p $(@D)
	python3 scripts/def_wire_tree.py $(FLOW_DIR)/eco/$(TOP).def $@ $(WIRE_TREE_NETS)

# GDS of the routed block with the kit's cell and memory layouts
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
MEMORIES := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
GDS_SOURCES = --tech $(PLATFORM)/sg13g2.lyt \
  --lef $(PLATFORM)/lef/sg13g2_tech.lef --lef $(PLATFORM)/lef/sg13g2_stdcell.lef \
  $(foreach memory,$(MEMORIES),--lef $(KIT)/sg13g2_sram/lef/$(memory).lef --cells $(KIT)/sg13g2_sram/gds/$(memory).gds) \
  --cells $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
$(FLOW_DIR)/final/$(TOP).gds: $(FLOW_DIR)/final/$(TOP).def scripts/write_gds.py
	$(PYTHON_EXE) scripts/write_gds.py $< $@ $(GDS_SOURCES)

# floorplan and scan targets, on the placed design
check: $(FLOW_DIR)/final/$(TOP).def
	$(MAKE) --no-print-directory check_def CHECK_DEF=$(FLOW_DIR)/eco/$(TOP).def
check_def:
	CHECK_DEF=$(CHECK_DEF) $(LAYOUT) scripts/check_floorplan.tcl

# table of the spare cells, by default of the ECO stage's database
SPARE_DB ?= $(FLOW_DIR)/eco/$(TOP).odb
SPARE_TABLE ?= $(FLOW_DIR)/spares.csv
spare_table:
	SPARE_DB=$(SPARE_DB) SPARE_TABLE=$(SPARE_TABLE) $(LAYOUT) scripts/spare_table.tcl

# router violations, unrouted nets, antennas and slack of the routed block, against signoff/pending
check_route:
	ROUTE_STAGE=eco $(LAYOUT) scripts/check_route.tcl

# the labeler's seam-merge bypass logic in the synthesized netlist
seam_bypass: $(FLOW_DIR)/synth/$(TOP).v
	$(LAYOUT) scripts/seam_bypass_logic.tcl

# Sleep mode: every isolation clamp of the synthesized and the routed netlist held at 0 by the sleep
# constraints. The RTL has 68 clamps (66 report bits, drop_event, busy), and scan stitching adds one on
# each of the 13 tracking chains.
SLEEP_NETLISTS := $(FLOW_DIR)/synth/$(TOP).v:68 $(FLOW_DIR)/eco/$(TOP).v:81
SLEEP_DIR := $(FLOW_DIR)/check_sleep
SLEEP_SDC ?= constraints/sleep.sdc

# run NAME: the check on each netlist, with logs as NAME_synth.log and NAME_eco.log; status in passed, failed
define sleep_checks
passed=0; failed=0; \
for pair in $(SLEEP_NETLISTS); do \
  netlist=$${pair%:*}; log=$(SLEEP_DIR)/$(1)_$$(basename $$(dirname $$netlist)).log; \
  if SLEEP_NETLIST=$$netlist SLEEP_CLAMPS=$${pair#*:} SLEEP_SDC=$(SLEEP_SDC) $(LAYOUT) scripts/check_sleep_clamps.tcl > $$log 2>&1; \
  then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
  grep -h -E '^(sleep check|SLEEP CHECK)' $$log || tail -5 $$log; \
done
endef

check_sleep:
	@mkdir -p $(SLEEP_DIR)
	@$(call sleep_checks,good); test $$failed -eq 0

# the sleep check seen to fail on a copy of the constraints with the clamps' enable held at 1
check_sleep_fail:
	@mkdir -p $(SLEEP_DIR)
	@sed '/^set_case_analysis 0 \[get_pins -of_objects \$$clamp_enables/s/^set_case_analysis 0/set_case_analysis 1/' \
	  constraints/sleep.sdc > $(SLEEP_DIR)/inverted.sdc
	@grep -q '^set_case_analysis 1 \[get_pins -of_objects \$$clamp_enables' $(SLEEP_DIR)/inverted.sdc \
	  || { echo "sleep check: no case on the clamps' enable to invert in constraints/sleep.sdc"; exit 1; }
	@$(MAKE) --no-print-directory check_sleep_inverted SLEEP_SDC=$(SLEEP_DIR)/inverted.sdc
check_sleep_inverted:
	@$(call sleep_checks,inverted); \
	  if [ $$passed -eq 0 ] && [ $$(grep -l 'FAIL .*clamp outputs held at 0' $(SLEEP_DIR)/inverted_*.log | wc -l) -eq 2 ]; \
	  then echo "sleep check: failed on both netlists with the inverted case, as expected"; \
	  else echo "sleep check: did not fail as expected with the inverted case"; exit 1; fi

# the route check seen to fail on a block with one wire removed
test_check_route: $(FLOW_DIR)/final/$(TOP).def
	tests/check_route.sh $(FLOW_DIR) $(FLOW_DIR)/test_check_route
layout_script:
	$(LAYOUT) $(LAYOUT_SCRIPT)

# the check seen to fail on a layout with one pin moved, and on regions out of their utilization bands
test_check: $(FLOW_DIR)/place/$(TOP).odb $(FLOW_DIR)/eco/$(TOP).odb
	tests/check_floorplan.sh $(FLOW_DIR)/place/$(TOP).def $(FLOW_DIR)/test_check $(FLOW_DIR)/eco/$(TOP).def

# pin table and supply shapes of a layout, by default the final stage's
PINS_LAYOUT ?= $(FLOW_DIR)/final/$(TOP).def
PINS_DIR ?= build/taps/layout
layout_pins:
	@rm -f $(PINS_DIR)/pins.csv $(PINS_DIR)/straps.csv
	@mkdir -p $(PINS_DIR)
	@PINS_LAYOUT=$(PINS_LAYOUT) PINS_TABLE=$(PINS_DIR)/pins.csv PINS_STRAPS=$(PINS_DIR)/straps.csv \
	  $(LAYOUT) scripts/layout_pins.tcl > $(PINS_DIR)/pins.log 2>&1 || { grep '^pins:' $(PINS_DIR)/pins.log || tail -5 $(PINS_DIR)/pins.log; exit 1; }
	@grep '^pins:' $(PINS_DIR)/pins.log

# Sign-off's sources are the layout's tap pins, written to one file that both configurations include.
# The check holds the sources, as each configuration reads them with its includes, to the taps and
# straps of the layout.
TAPS_FILE := signoff/$(TOP)_taps.toml
TAPS_CONFIGS := signoff/$(TOP).toml signoff/$(TOP)_busy.toml
tap_sources: layout_pins
	python3 scripts/tap_sources.py $(PINS_DIR)/pins.csv $(TAPS_FILE) --layout $(PINS_LAYOUT)
check_taps: layout_pins
	python3 scripts/check_taps.py --pins $(PINS_DIR)/pins.csv --straps $(PINS_DIR)/straps.csv $(TAPS_CONFIGS)

# the tap check seen to fail on a layout with one tap moved and on configurations with one stale source
check_taps_fail:
	@tests/check_taps.sh $(PINS_LAYOUT) build/taps/fail

# Pins and taps of a release, kept for the moves table of the next outline. The file is written once
# from the release's layout and committed.
PIN_RELEASE ?= 1.3
RELEASE_PINS = runs/pins_release_$(subst .,_,$(PIN_RELEASE)).csv
release_pins: layout_pins
	@test ! -e $(RELEASE_PINS) || { echo "pins: $(RELEASE_PINS) exists, remove it to write it again"; exit 1; }
	@{ echo "# generated by make release_pins PIN_RELEASE=$(PIN_RELEASE) from $(PINS_LAYOUT) (sha256 $$(sha256sum $(PINS_LAYOUT) | cut -c1-16)), the release $(PIN_RELEASE) layout"; \
	  cat $(PINS_DIR)/pins.csv; } > $(RELEASE_PINS)
	@echo "pins: $(RELEASE_PINS) written"

# every pin's and tap's move from the release to this layout, for doc/integration.rst
PIN_MOVES := doc/pin_moves.rst
pin_moves: layout_pins
	python3 scripts/pin_moves.py $(RELEASE_PINS) $(PINS_DIR)/pins.csv $(PIN_MOVES) --release $(PIN_RELEASE) --layout $(PINS_LAYOUT)

# equivalence with the RTL, of the synthesized netlist and of the routed netlist after the ECO stage
EQUIVALENCE_DIR ?= $(FLOW_DIR)/equivalence
FINAL_NETLIST ?= $(FLOW_DIR)/eco/$(TOP).v
equivalence: $(FLOW_DIR)/synth/$(TOP).v
	$(EQUIVALENCE)
equivalence_final: $(FINAL_NETLIST)
	$(EQUIVALENCE_FINAL)

# the routed netlist's proof seen to fail on a copy with one isolation clamp made an OR gate
test_equivalence: $(FINAL_NETLIST)
	tests/check_equivalence.sh $(FINAL_NETLIST) $(EQUIVALENCE_DIR)/test

# Continuous integration runs every step, each in order, and fails if any failed.
CI_STEPS := function unit layout early equivalence equivalence_final check
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "ci: $$step"; \
	  if $(MAKE) --no-print-directory ci_$$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "ci: $$step FAILED"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
ci_function:
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants --out build/ci/function
ci_layout: $(FLOW_DIR)/final/$(TOP).gds
	$(MAKE) --no-print-directory check_route
# The early check reads the clock stage's layout, the first one on which every register is clocked:
# the spare flops are hung on their nearest clock leaf once the trees are built, and on the placed
# layout their 168 clock pins and 504 inputs were unclocked and unconstrained.
ci_early: $(FLOW_DIR)/cts/$(TOP).odb
	signoff run signoff/$(TOP).toml --early $(FLOW_DIR)/cts/$(TOP).def --out build/ci/early
ci_equivalence: equivalence
ci_equivalence_final: equivalence_final
ci_check: check check_sleep check_taps
ci_unit: unit_sims

# The whole sign-off: a clean build to GDS, the sign-off run with the own scripts beside it, then the
# busy window's power and drop, which is a sign-off run of its own, and the record. Every step after
# the build runs on the layout that the build left, without building it again, and the target fails
# when any step failed.
SIGNOFF_STAGES := floorplan pdn scan_swap global_place scan_stitch place cts grt route eco
SIGNOFF_BUILT := $(FLOW_DIR)/synth/$(TOP).v $(SIGNOFF_STAGES:%=$(FLOW_DIR)/%/$(TOP).odb) \
  $(FLOW_DIR)/final/$(TOP).def $(FLOW_DIR)/final/$(TOP).gds
# A sign-off run holds about 16 GB in its main process for the whole run and adds the kit's DRC in
# parts of up to 8.7 GB, 34 GB in all at its peak, so no second sign-off run goes beside it. The other
# own scripts take the cores that it leaves.
SIGNOFF_JOBS ?= 8
SIGNOFF_SCRIPT_THREADS ?= 3
SIGNOFF_SCRIPTS := check check_route check_sleep check_taps seam_bypass clocks netlist_sims bound_sim sleep_clock clock_stop extra_cases \
  unit_sims unit_idle equivalence equivalence_final busy_window_check busy_power
SIGNOFF_BESIDE := $(filter-out busy_power,$(SIGNOFF_SCRIPTS))
SIGNOFF_LOG := build/signoff_$(TOP).log
signoff:
	rm -rf $(FLOW_DIR)
	@passed=0; failed=0; \
	step() { echo "signoff: $$*"; if "$$@"; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "signoff: $$* FAILED"; fi; }; \
	step $(MAKE) --no-print-directory gds; \
	echo "signoff: signoff run signoff/$(TOP).toml --record -j $(SIGNOFF_JOBS), log $(SIGNOFF_LOG)"; \
	signoff run signoff/$(TOP).toml --record -j $(SIGNOFF_JOBS) > $(SIGNOFF_LOG) 2>&1 & run=$$!; \
	for script in $(SIGNOFF_BESIDE); do \
	  step $(MAKE) --no-print-directory $(SIGNOFF_BUILT:%=-o %) THREADS=$(SIGNOFF_SCRIPT_THREADS) $$script; \
	done; \
	if wait $$run; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "signoff: signoff run FAILED"; fi; \
	tail -3 $(SIGNOFF_LOG); \
	step $(MAKE) --no-print-directory $(SIGNOFF_BUILT:%=-o %) busy_power; \
	step $(MAKE) --no-print-directory check_record; \
	echo "signoff: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# runs/signoff.csv held to the figures of the last sign-off run's report
RECORD_REPORTS ?= build/signoff/$(TOP)/report.json
check_record:
	python3 scripts/check_record.py runs/signoff.csv $(RECORD_REPORTS)

# the record check seen to fail on a copy of the file with the setup slack moved by 0.1 ns
check_record_fail:
	@mkdir -p build/check_record
	@awk -F, -v OFS=, '$$1 == "$(TOP)" && $$2 == "setup_slack_ns" { $$3 = $$3 + 0.1 } 1' runs/signoff.csv > build/check_record/signoff.csv
	@python3 scripts/check_record.py build/check_record/signoff.csv $(RECORD_REPORTS) > build/check_record/fail.log 2>&1; \
	  status=$$?; cat build/check_record/fail.log; \
	  test $$status -ne 0 && grep -q '^record: FAIL $(TOP), setup_slack_ns' build/check_record/fail.log \
	  && echo "record: failed as expected on the moved slack" || { echo "record: did not fail on the moved slack"; exit 1; }

# Nets whose extracted network misses a pin, with the routed DEF read on its own and extracted with
# the kit's rules, as the sign-off reads the layout. It is a diagnosis of the layout, not a sign-off check.
OPEN_NETS_DIR := build/open_nets
open_nets: $(FLOW_DIR)/final/$(TOP).def
	@mkdir -p $(OPEN_NETS_DIR)
	EXTRACT_DEF=$< EXTRACT_SPEF=$(OPEN_NETS_DIR)/$(TOP).spef EXTRACT_PINS=$(OPEN_NETS_DIR)/pins.txt \
	  openroad -no_init -exit scripts/extract_def.tcl > $(OPEN_NETS_DIR)/extract.log 2>&1 || { tail -5 $(OPEN_NETS_DIR)/extract.log; exit 1; }
	python3 scripts/spef_open_nets.py $(OPEN_NETS_DIR)/$(TOP).spef $(OPEN_NETS_DIR)/pins.txt > $(OPEN_NETS_DIR)/open.txt
	@cat $(OPEN_NETS_DIR)/open.txt
	@test ! -s $(OPEN_NETS_DIR)/open.txt

# layout pictures of the placed and the routed block, each cell coloured by its unit
picture: $(FLOW_DIR)/place/$(TOP).odb $(FLOW_DIR)/final/$(TOP).def
	python3 scripts/layout_picture.py $(FLOW_DIR)/place/$(TOP).def doc/placement.png
	python3 scripts/layout_picture.py $(FLOW_DIR)/final/$(TOP).def doc/layout.png

# netlist simulations
include tools/netlist_sims.mk

# clock tree report
include tools/clock_report.mk

# bench runs outside the sign-off bench
include tools/bench_extra.mk

# hand mutants of the domain gate's enable
include tools/gate_mutants.mk

# unit benches
include tools/unit_sims.mk

# hand-off views
include tools/views.mk

# busy window, its power and drop, and the current profile
include tools/power_window.mk
