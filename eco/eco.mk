# Release 1.5 changes the touch rule by a metal-only ECO on the routed release 1.4 database. The
# release's RTL and scripts stay as they are, and the ECO works on patched copies under build/eco.
ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_LAYOUT_DIR := $(ECO_DIR)/layout
ECO_FLOW := $(ECO_DIR)/flow
ECO_RELEASE ?= $(FLOW_DIR)
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
ECO_SCRIPT_DIR ?= eco
ECO_PATCHES ?= $(addprefix $(ECO_SCRIPT_DIR)/,touch_rule.patch ingest_bench_cases.patch)
ECO_RUNS ?= $(ECO_SCRIPT_DIR)/bench_runs.json
ECO_SCRIPTS := $(addprefix $(ECO_SCRIPT_DIR)/,touch_rule.tcl touch_route.tcl splice_def.py touch_final.tcl)
ECO_SPARES := runs/spares_release_1_4.csv
ECO_LAYOUT_OUTPUTS := $(TOP).odb $(TOP).def $(TOP).v changed_nets.txt kept_nets.txt spares_used.csv

.PHONY: eco_sources eco_synth eco_layout eco_gds eco_equivalence_final eco_scripts eco_script eco_slack eco_views compare_views test_compare_views check_record check_record_fail \
  gds_layer_diff test_gds_layer_diff ci_eco ci_eco_equivalence_final

eco_sources: $(ECO_DIR)/design.json
eco_synth: $(ECO_DIR)/synth/$(TOP).v
eco_layout: $(ECO_LAYOUT_DIR)/$(TOP).odb
eco_gds: $(ECO_LAYOUT_DIR)/$(TOP).gds

# patched copies of the RTL and bench
# The unit benches' file lists name rtl/ and tb/ from the project's root, so the copies are pointed at
# the patched folders.
$(ECO_SRC)/inputs: $(wildcard rtl/*) $(shell find tb -type f) $(ECO_PATCHES) $(ECO_RUNS) design.json \
  scripts/eco_design.py FORCE
	$(stamp)
$(ECO_DIR)/design.json: $(ECO_SRC)/inputs
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; done
	sed -i -e 's#^rtl/#$(ECO_SRC)/rtl/#' -e 's#^tb/#$(ECO_SRC)/tb/#' $(ECO_SRC)/tb/unit/*.f
	python3 scripts/eco_design.py design.json $(ECO_RUNS) $(ECO_SRC) $(ECO_DIR)
$(ECO_DIR)/bench_runs.toml: $(ECO_DIR)/design.json ;

# Flow folder of the ECO for the own scripts: the stages before the ECO link to release 1.4's, and
# synth, eco and final to the ECO's own.
ECO_RELEASE_STAGES := floorplan pdn scan_swap global_place scan_stitch place cts grt route
$(ECO_FLOW)/linked:
	mkdir -p $(ECO_FLOW) $(ECO_DIR)/synth $(ECO_LAYOUT_DIR)
	for stage in $(ECO_RELEASE_STAGES); do \
	  ln -sfn $$(realpath -m -s --relative-to=$(ECO_FLOW) $(ECO_RELEASE)/$$stage) $(ECO_FLOW)/$$stage; done
	ln -sfn ../synth $(ECO_FLOW)/synth
	ln -sfn ../layout $(ECO_FLOW)/eco
	ln -sfn ../layout $(ECO_FLOW)/final
	touch $@

# synthesis of the patched RTL by the main flow's rule, in the ECO's flow folder
$(ECO_DIR)/synth/$(TOP).v: $(ECO_DIR)/design.json $(ECO_FLOW)/linked FORCE
	$(MAKE) --no-print-directory FLOW_DIR=$(ECO_FLOW) ECO_RELEASE=$(ECO_RELEASE) RTL_FILES="$(ECO_RTL_FILES)" $(ECO_FLOW)/synth/$(TOP).v

# ECO layout stage on the routed release 1.4 database of the same build
$(ECO_LAYOUT_DIR)/inputs: $(ECO_RELEASE)/eco/$(TOP).odb $(ECO_SPARES) $(ECO_SCRIPTS) flow/setup.tcl $(SDC_FILES) FORCE
	$(stamp)
$(ECO_LAYOUT_DIR)/$(TOP).odb: $(ECO_LAYOUT_DIR)/inputs
	rm -f $(addprefix $(@D)/,$(ECO_LAYOUT_OUTPUTS))
	ECO_DIR=$(@D) $(LAYOUT) $(ECO_SCRIPT_DIR)/touch_rule.tcl > $(@D)/touch_rule.log 2>&1 || { tail -20 $(@D)/touch_rule.log; exit 1; }
	python3 $(ECO_SCRIPT_DIR)/splice_def.py hold $(@D)/patched.def $(@D)/kept_nets.txt $(@D)/scratch.in.def \
	  > $(@D)/splice.log 2>&1 || { tail -20 $(@D)/splice.log; exit 1; }
	ECO_DIR=$(@D) $(LAYOUT) $(ECO_SCRIPT_DIR)/touch_route.tcl > $(@D)/touch_route.log 2>&1 || { tail -20 $(@D)/touch_route.log; exit 1; }
	python3 $(ECO_SCRIPT_DIR)/splice_def.py splice $(@D)/patched.def $(@D)/scratch.def $(@D)/changed_nets.txt \
	  $(@D)/kept_nets.txt $(@D)/$(TOP).def >> $(@D)/splice.log 2>&1 || { tail -20 $(@D)/splice.log; exit 1; }
	ECO_DIR=$(@D) $(LAYOUT) $(ECO_SCRIPT_DIR)/touch_final.tcl > $(@D)/touch_final.log 2>&1 || { tail -20 $(@D)/touch_final.log; exit 1; }
	@for file in $(ECO_LAYOUT_OUTPUTS); do \
	  test -s $(@D)/$$file || { echo "eco layout: $(@D)/$$file is missing or empty"; exit 1; }; done
	@echo "eco layout: $$(grep -c . $(@D)/changed_nets.txt) changed nets in $(@D)/changed_nets.txt"
$(ECO_LAYOUT_DIR)/$(TOP).def $(ECO_LAYOUT_DIR)/$(TOP).v: $(ECO_LAYOUT_DIR)/$(TOP).odb ;

$(ECO_LAYOUT_DIR)/$(TOP).gds: $(ECO_LAYOUT_DIR)/$(TOP).def scripts/write_gds.py
	$(PYTHON_EXE) scripts/write_gds.py $< $@ $(GDS_SOURCES)

# routed netlist of the ECO against the patched RTL
eco_equivalence_final: $(ECO_LAYOUT_DIR)/$(TOP).v $(ECO_DIR)/design.json
	tools/equivalence.sh --scan $< $(ECO_DIR)/equivalence/final $(TOP) $(EQUIVALENCE_FINAL_THREADS) $(ECO_RTL_FILES)

# Every own script of the sign-off on the ECO: the ECO's flow folder, the patched RTL and bench, the
# ECO's configurations for the taps and the busy window, and folders of its own. The built files are
# given with -o, so that nothing is built again.
ECO_BUILT := $(patsubst $(FLOW_DIR)/%,$(ECO_FLOW)/%,$(SIGNOFF_BUILT)) $(ECO_DIR)/synth/$(TOP).v $(ECO_DIR)/design.json \
  $(addprefix $(ECO_LAYOUT_DIR)/,$(TOP).odb $(TOP).def $(TOP).v $(TOP).gds)
ECO_SCRIPT_SETTINGS = FLOW_DIR=$(ECO_FLOW) ECO_RELEASE=$(ECO_RELEASE) RTL_FILES="$(ECO_RTL_FILES)" BENCH_DIR=$(ECO_SRC)/tb \
  SIM_DIR=$(ECO_DIR)/netlist_sims EXTRA_DIR=$(ECO_DIR)/bench_extra UNIT_DIR=$(ECO_DIR)/unit_sims \
  PINS_DIR=$(ECO_DIR)/taps/layout TAPS_CONFIGS="signoff/$(TOP)_eco.toml signoff/$(TOP)_eco_busy.toml" \
  BUSY_CONFIG=signoff/$(TOP)_eco_busy.toml BUSY_DIR=$(ECO_DIR)/busy_window BUSY_RUN=$(ECO_DIR)/signoff_busy
ECO_SCRIPT_MAKE = $(MAKE) --no-print-directory $(ECO_BUILT:%=-o %) $(ECO_SCRIPT_SETTINGS)

eco_scripts: $(ECO_FLOW)/linked
	@passed=0; failed=0; \
	for script in $(SIGNOFF_SCRIPTS) $(ECO_ONLY_SCRIPTS); do \
	  echo "eco: $$script"; \
	  if $(ECO_SCRIPT_MAKE) $$script; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "eco: $$script FAILED"; fi; \
	done; \
	echo "eco: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Both recorded runs write runs/signoff.csv, one row a figure under the configuration's name. The
# check holds the file to the recorded figures of each run's report, so that neither run's rows
# were lost where the two ran side by side.
RECORD_REPORTS ?= build/signoff/$(TOP)/report.json build/signoff/$(TOP)-eco/report.json
check_record:
	python3 scripts/check_record.py runs/signoff.csv $(RECORD_REPORTS)

# the record check seen to fail on a copy of the file without the ECO's rows
check_record_fail:
	@mkdir -p build/check_record
	@grep -v '^$(TOP)-eco,' runs/signoff.csv > build/check_record/signoff.csv
	@python3 scripts/check_record.py build/check_record/signoff.csv $(RECORD_REPORTS) > build/check_record/fail.log 2>&1; \
	  status=$$?; cat build/check_record/fail.log; \
	  test $$status -ne 0 && grep -q '^record: FAIL $(TOP)-eco, ' build/check_record/fail.log \
	  && echo "record: failed as expected without the ECO's rows" || { echo "record: did not fail without the ECO's rows"; exit 1; }

# Layer by layer difference of the release 1.4 GDS and the ECO's, for the mask order. It is a table,
# not a check.
GDS_LAYER_TABLE ?= $(ECO_DIR)/gds_layers.rst
GDS_DIFF_THREADS := 4
gds_layer_diff: $(ECO_RELEASE)/final/$(TOP).gds $(ECO_LAYOUT_DIR)/$(TOP).gds
	$(PYTHON_EXE) scripts/gds_layer_diff.py $^ $(GDS_LAYER_TABLE) --threads $(GDS_DIFF_THREADS) \
	  --first-label "release 1.4" --second-label "release 1.5"

# the table on two small layouts, one with a wire moved, a via added and a label moved, and a cut file
GDS_DIFF_TEST := build/test_gds_layer_diff
test_gds_layer_diff:
	@rm -rf $(GDS_DIFF_TEST) && mkdir -p $(GDS_DIFF_TEST)
	@$(PYTHON_EXE) tests/gds_layer_diff/cases.py $(GDS_DIFF_TEST)/before.gds $(GDS_DIFF_TEST)/after.gds
	@$(PYTHON_EXE) scripts/gds_layer_diff.py $(GDS_DIFF_TEST)/before.gds $(GDS_DIFF_TEST)/after.gds $(GDS_DIFF_TEST)/moved.rst
	@grep -E '^(Metal|Via)' $(GDS_DIFF_TEST)/moved.rst | diff - tests/gds_layer_diff/expected.txt \
	  && echo "gds diff: the moved wire, added via and moved label are in the table"
	@$(PYTHON_EXE) scripts/gds_layer_diff.py $(GDS_DIFF_TEST)/before.gds $(GDS_DIFF_TEST)/before.gds $(GDS_DIFF_TEST)/same.rst
	@! grep -E '^(Metal|Via).* changed$$' $(GDS_DIFF_TEST)/same.rst
	@head -c 500 $(GDS_DIFF_TEST)/before.gds > $(GDS_DIFF_TEST)/cut.gds
	@! $(PYTHON_EXE) scripts/gds_layer_diff.py $(GDS_DIFF_TEST)/before.gds $(GDS_DIFF_TEST)/cut.gds $(GDS_DIFF_TEST)/cut.rst
	@echo "gds diff: failed on the cut file, as expected"

# continuous integration: the ECO stage with the route check, and its equivalence
ci_eco: $(ECO_LAYOUT_DIR)/$(TOP).gds $(ECO_FLOW)/linked
	$(ECO_SCRIPT_MAKE) check_route
ci_eco_equivalence_final: eco_equivalence_final

# one own script on the ECO, for example make eco_script SCRIPT=check_sleep
eco_script: $(ECO_FLOW)/linked
	$(ECO_SCRIPT_MAKE) $(SCRIPT)

# setup slack of the touch registers, ahead of them and after them, on sign-off's nominal extraction
# of a layout, by default the ECO's
SLACK_DB ?= $(ECO_LAYOUT_DIR)/$(TOP).odb
SLACK_SPEF ?= build/signoff/$(TOP)-eco/parasitics/typ_1p20V_25C.spef
eco_slack:
	@test -f $(SLACK_SPEF) || { echo "eco slack: no $(SLACK_SPEF), run sign-off first"; exit 1; }
	@SLACK_DB=$(SLACK_DB) SLACK_SPEF=$(SLACK_SPEF) $(LAYOUT) eco/touch_slack.tcl > $(ECO_DIR)/slack.log 2>&1 \
	  || { tail -5 $(ECO_DIR)/slack.log; exit 1; }
	@grep -E '^(touch slack|worst)' $(ECO_DIR)/slack.log

# hand-off views of the ECO's layout, in a folder of their own
eco_views: $(ECO_FLOW)/linked
	$(ECO_SCRIPT_MAKE) views VIEWS_DIR=$(ECO_DIR)/views

# The views that chip integration must see unchanged: abstract, pins, UPF and port budgets by mode
# equal, and every port's timing arcs within 5 ps at each corner. The new wires of the ECO lie beside
# some port paths in the strip and move their arcs by a few picoseconds, against budgets of tenths of
# a nanosecond.
VIEWS_RELEASE_DIR ?= build/views
compare_views:
	python3 scripts/compare_views.py $(VIEWS_RELEASE_DIR) $(ECO_DIR)/views --same $(TOP).lef pins.csv $(TOP)_flat.upf \
	  --sdc $(VIEWS_MODES:%=$(TOP)_%.sdc) --arcs $(VIEWS_CORNERS:%=$(TOP)_%.lib) --tolerance 0.005

# the comparison seen to fail on a copy of the ECO's views with one pin moved and one arc 6 ps late
VIEWS_TEST := build/test_compare_views
test_compare_views:
	@rm -rf $(VIEWS_TEST) && mkdir -p $(VIEWS_TEST)/views
	@cp $(ECO_DIR)/views/$(TOP).lef $(ECO_DIR)/views/$(TOP)_flat.upf $(ECO_DIR)/views/*.sdc $(ECO_DIR)/views/*.lib $(VIEWS_TEST)/views/
	@awk -F, 'NR == 3 { $$6 = sprintf("%.3f", $$6 + 0.48) } 1' OFS=, $(ECO_DIR)/views/pins.csv > $(VIEWS_TEST)/views/pins.csv
	@python3 -c 'import re, sys; p = sys.argv[1]; t = open(p).read(); \
	  m = re.search(r"values\(\"([0-9.]+)", t); t = t[:m.start(1)] + "%.5f" % (float(m.group(1)) + 0.006) + t[m.end(1):]; \
	  open(p, "w").write(t)' $(VIEWS_TEST)/views/$(TOP)_slow_1p08V_125C.lib
	@python3 scripts/compare_views.py $(VIEWS_RELEASE_DIR) $(VIEWS_TEST)/views --same pins.csv \
	  --arcs $(TOP)_slow_1p08V_125C.lib --tolerance 0.005 > $(VIEWS_TEST)/compare.log 2>&1; status=$$?; \
	  cat $(VIEWS_TEST)/compare.log; \
	  test $$status -ne 0 && grep -q '^views: FAIL differs pins.csv' $(VIEWS_TEST)/compare.log \
	  && grep -q '^views: FAIL arcs $(TOP)_slow_1p08V_125C.lib' $(VIEWS_TEST)/compare.log \
	  && echo "views: the comparison failed on the moved pin and the late arc, as expected" \
	  || { echo "views: the comparison did not fail as expected"; exit 1; }
