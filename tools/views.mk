# hand-off views of the block, from the files of one layout stage
VIEWS_STAGE ?= final
VIEWS_DIR ?= build/views
VIEWS_LAYOUT := $(FLOW_DIR)/$(VIEWS_STAGE)/$(TOP).def
VIEWS_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS_MODES := func sleep shift
VIEWS_TOOL = laypnr -threads $(THREADS) -exit
VIEWS_SESSION = VIEWS_LAYOUT=$(VIEWS_LAYOUT) VIEWS_DIR=$(VIEWS_DIR) $(VIEWS_TOOL)

# Parasitics are extracted by OpenROAD from the stage's DEF, as sign-off extracts them. laypnr's own
# extractor gave a median of 22% more capacitance per net than OpenROAD with the same rules, on the
# flow's gcd design for this kit.
VIEWS_EXTRACTION = VIEWS_LAYOUT=$(VIEWS_LAYOUT) VIEWS_DIR=$(VIEWS_DIR) openroad -threads $(THREADS) -exit -no_init

VIEWS_LIBERTY := $(VIEWS_CORNERS:%=$(VIEWS_DIR)/$(TOP)_%.lib)
VIEWS_SPEF := $(VIEWS_CORNERS:%=$(VIEWS_DIR)/$(TOP)_%.spef)
VIEWS_SDC := $(VIEWS_MODES:%=$(VIEWS_DIR)/$(TOP)_%.sdc)
VIEWS := $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP)_pg.v $(VIEWS_DIR)/pins.csv \
  $(VIEWS_LIBERTY) $(VIEWS_SPEF) $(VIEWS_SDC) $(VIEWS_DIR)/$(TOP)_flat.upf

# Only the final stage has a GDS. An earlier stage gives every other view, and the check says that
# the GDS is missing.
VIEWS_SOURCES := $(VIEWS_LAYOUT)
ifeq ($(VIEWS_STAGE),final)
VIEWS_SOURCES += $(FLOW_DIR)/final/$(TOP).gds
VIEWS += $(VIEWS_DIR)/$(TOP).gds
endif

.PHONY: views power_sources leakage test_views
views: $(VIEWS_DIR)/checked
power_sources: $(VIEWS_DIR)/power_sources.toml

# leakage of each domain at the slow and typical corners, from the kit's Liberty and the layout's supplies
leakage: $(VIEWS_DIR)/leakage.txt
$(VIEWS_DIR)/leakage.txt: $(VIEWS_DIR)/inputs flow/views_leakage.tcl
	VIEWS_LAYOUT=$(VIEWS_LAYOUT) tclsh flow/views_leakage.tcl > $@.new && mv $@.new $@
	@cat $@

# The layout files are summed here but are no prerequisites, so that the views never start a layout
# run and can be built from a copy of a stage in another FLOW_DIR. Run make gds first.
$(VIEWS_DIR)/inputs: FORCE
	@for file in $(VIEWS_SOURCES); do test -f $$file || { echo "views: no $$file, build the layout first"; exit 1; }; done
	@mkdir -p $(@D)
	@{ sha256sum $(VIEWS_SOURCES); echo "threads $(THREADS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# each view from the layout and its own scripts
$(VIEWS_DIR)/inputs_%: $(VIEWS_DIR)/inputs flow/views_setup.tcl FORCE
	$(stamp)
$(VIEWS_DIR)/inputs_layout: flow/views_layout.tcl
$(VIEWS_DIR)/inputs_parasitics: flow/views_parasitics.tcl
$(VIEWS_DIR)/inputs_sdc: flow/views_sdc.tcl $(SDC_FILES)
$(VIEWS_DIR)/inputs_model: flow/views_model.tcl
$(VIEWS_DIR)/inputs_upf: flow/views_upf.tcl upf/$(TOP).upf
$(VIEWS_DIR)/inputs_sources: flow/views_sources.tcl
$(VIEWS_DIR)/inputs_check: flow/views_check.tcl flow/views_check_upf.tcl scripts/check_gds.py upf/$(TOP).upf

# run LOG, SCRIPT, settings: one session, whose log is shown in part when it fails
define views_session
	@mkdir -p $(VIEWS_DIR)
	$(3) $(VIEWS_SESSION) $(2) > $(VIEWS_DIR)/$(1).log 2>&1 || { tail -20 $(VIEWS_DIR)/$(1).log; exit 1; }
endef

# abstract and netlist
$(VIEWS_DIR)/$(TOP).lef: $(VIEWS_DIR)/inputs_layout
	$(call views_session,layout,flow/views_layout.tcl)
$(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP)_pg.v $(VIEWS_DIR)/pins.csv: $(VIEWS_DIR)/$(TOP).lef ;

# power intent of the flat netlist
$(VIEWS_DIR)/$(TOP)_flat.upf: $(VIEWS_DIR)/inputs_upf
	$(call views_session,upf,flow/views_upf.tcl)
	@grep '^views:' $(VIEWS_DIR)/upf.log

# parasitics of the three corners in one session
$(VIEWS_DIR)/$(TOP)_slow_1p08V_125C.spef: $(VIEWS_DIR)/inputs_parasitics
	@mkdir -p $(VIEWS_DIR)
	$(VIEWS_EXTRACTION) flow/views_parasitics.tcl > $(VIEWS_DIR)/parasitics.log 2>&1 || { tail -20 $(VIEWS_DIR)/parasitics.log; exit 1; }
	@grep '^views:' $(VIEWS_DIR)/parasitics.log
$(filter-out %_slow_1p08V_125C.spef,$(VIEWS_SPEF)): $(VIEWS_DIR)/$(TOP)_slow_1p08V_125C.spef ;

# constraints of each mode, read on the slow corner's parasitics
$(VIEWS_DIR)/$(TOP)_%.sdc: $(VIEWS_DIR)/inputs_sdc $(VIEWS_DIR)/$(TOP)_slow_1p08V_125C.spef
	$(call views_session,sdc_$*,flow/views_sdc.tcl,VIEWS_MODE=$*)

# one timing model a session, so that each has its own corner alone
$(VIEWS_DIR)/$(TOP)_%.lib: $(VIEWS_DIR)/inputs_model $(VIEWS_DIR)/$(TOP)_func.sdc $(VIEWS_DIR)/$(TOP)_%.spef
	$(call views_session,model_$*,flow/views_model.tcl,VIEWS_CORNER=$*)

# power of the workload run at the slow and typical corners, with the activity that sign-off's run of
# the workload wrote
# OpenROAD computes it, because laypnr gave the registers half of OpenROAD's clock pin internal power
# on this block (u_afe_fifo/afe_ready_q: 0.87 against 1.73 uW, 56.7 against 67.6 mW in all at the
# typical corner), and OpenROAD's register figure equalled sign-off's.
VIEWS_ACTIVITY ?= build/signoff/ttp/activity/activity.tcl
VIEWS_POWER_CORNERS := slow_1p08V_125C typ_1p20V_25C
VIEWS_POWER = VIEWS_LAYOUT=$(VIEWS_LAYOUT) VIEWS_DIR=$(VIEWS_DIR) openroad -threads $(THREADS) -exit -no_init
.PHONY: workload_power
workload_power: $(VIEWS_POWER_CORNERS:%=$(VIEWS_DIR)/power_%.log)
	@grep -H -E '^(power:|Clock|Total)' $^
$(VIEWS_DIR)/inputs_power: flow/views_power.tcl
$(VIEWS_DIR)/power_%.log: $(VIEWS_DIR)/inputs_power $(VIEWS_DIR)/$(TOP)_func.sdc $(VIEWS_DIR)/$(TOP)_%.spef
	@test -f $(VIEWS_ACTIVITY) || { echo "views: no activity at $(VIEWS_ACTIVITY), run the sign-off first"; exit 1; }
	VIEWS_CORNER=$* VIEWS_ACTIVITY=$(VIEWS_ACTIVITY) $(VIEWS_POWER) flow/views_power.tcl > $@.new 2>&1 \
	  || { tail -20 $@.new; exit 1; }
	@mv $@.new $@

# Power of the workload run by domain, by level of each clock tree and by the rest of the logic, with the
# open share of every clock gate, at the typical corner. It reads the same activity as workload_power.
POWER_BREAKDOWN_CORNER ?= typ_1p20V_25C
.PHONY: power_breakdown
power_breakdown: $(VIEWS_DIR)/power_breakdown_$(POWER_BREAKDOWN_CORNER).log
	@grep -h '^breakdown:' $<
$(VIEWS_DIR)/inputs_power_breakdown: flow/power_breakdown.tcl flow/views_power.tcl $(wildcard $(VIEWS_ACTIVITY))
$(VIEWS_DIR)/power_breakdown_%.log: $(VIEWS_DIR)/inputs_power_breakdown $(VIEWS_DIR)/$(TOP)_func.sdc $(VIEWS_DIR)/$(TOP)_%.spef
	@test -f $(VIEWS_ACTIVITY) || { echo "views: no activity at $(VIEWS_ACTIVITY), run the sign-off first"; exit 1; }
	VIEWS_CORNER=$* VIEWS_ACTIVITY=$(VIEWS_ACTIVITY) $(VIEWS_POWER) flow/power_breakdown.tcl > $@.new 2>&1 \
	  || { tail -20 $@.new; exit 1; }
	@mv $@.new $@

# pin table of doc/integration.rst, between its two marker comments
VIEWS_PIN_DOC := doc/integration.rst
VIEWS_PIN_BLOCK = { echo; echo ".. csv-table::"; echo "   :header-rows: 1"; echo; sed 's/^/   /' $(VIEWS_DIR)/pins.csv; echo; }
.PHONY: pin_table check_pin_table
pin_table: $(VIEWS_DIR)/pins.csv
	@$(VIEWS_PIN_BLOCK) > $(VIEWS_DIR)/pins.rst
	@awk -v block=$(VIEWS_DIR)/pins.rst '/^\.\. pin table end/ { while ((getline line < block) > 0) print line; skip = 0 } \
	  !skip { print } /^\.\. pin table begin/ { skip = 1 }' $(VIEWS_PIN_DOC) > $(VIEWS_DIR)/doc.new
	@mv $(VIEWS_DIR)/doc.new $(VIEWS_PIN_DOC)
	@echo "views: pin table of $(VIEWS_PIN_DOC) written from $(VIEWS_DIR)/pins.csv"
check_pin_table: $(VIEWS_DIR)/pins.csv
	@$(VIEWS_PIN_BLOCK) > $(VIEWS_DIR)/pins.rst
	@awk '/^\.\. pin table end/ { skip = 1 } /^\.\. pin table begin/ { keep = 1; next } keep && !skip' \
	  $(VIEWS_PIN_DOC) > $(VIEWS_DIR)/pins_doc.rst
	@if diff -q $(VIEWS_DIR)/pins.rst $(VIEWS_DIR)/pins_doc.rst > /dev/null; \
	  then echo "views: pin table of $(VIEWS_PIN_DOC) matches $(VIEWS_DIR)/pins.csv"; \
	  else diff $(VIEWS_DIR)/pins.rst $(VIEWS_DIR)/pins_doc.rst | head -5; \
	    echo "views: FAULT pin table of $(VIEWS_PIN_DOC) differs from $(VIEWS_DIR)/pins.csv"; exit 1; fi

$(VIEWS_DIR)/$(TOP).gds: $(VIEWS_DIR)/inputs
	cp $(FLOW_DIR)/final/$(TOP).gds $@

$(VIEWS_DIR)/power_sources.toml: $(VIEWS_DIR)/inputs_sources
	$(call views_session,power_sources,flow/views_sources.tcl)
	@cat $@

# run FOLDER, NAME: both checks on the views in FOLDER, with their logs as NAME.log and NAME_upf.log
define views_checks
VIEWS_LAYOUT=$(VIEWS_LAYOUT) VIEWS_DIR=$(1) $(VIEWS_TOOL) flow/views_check.tcl > $(2).log 2>&1; first=$$?; \
  VIEWS_LAYOUT=$(VIEWS_LAYOUT) VIEWS_DIR=$(1) $(VIEWS_TOOL) flow/views_check_upf.tcl > $(2)_upf.log 2>&1; second=$$?
endef

# Every view is read back. The check passes only with all of them present and clean, the GDS
# included at the final stage.
ifeq ($(VIEWS_STAGE),final)
VIEWS_GDS_CHECK = $(PYTHON_EXE) scripts/check_gds.py $(VIEWS_DIR)/$(TOP).gds $(TOP)
else
VIEWS_GDS_CHECK = echo "views: no GDS, since stage $(VIEWS_STAGE) is not the final one"
endif
$(VIEWS_DIR)/checked: $(VIEWS_DIR)/inputs_check $(VIEWS)
	@echo "views: flow/views_check.tcl and flow/views_check_upf.tcl on $(VIEWS_DIR)"
	@$(call views_checks,$(VIEWS_DIR),$(VIEWS_DIR)/check); \
	  grep -h -E '^(views|VIEWS)' $(VIEWS_DIR)/check.log $(VIEWS_DIR)/check_upf.log; \
	  $(VIEWS_GDS_CHECK); third=$$?; \
	  test $$first -eq 0 -a $$second -eq 0 -a $$third -eq 0
	@$(VIEWS_MANIFEST) > $(VIEWS_DIR)/manifest.txt
	@head -4 $(VIEWS_DIR)/manifest.txt
	@touch $@

# The manifest names the commit whose scripts made the views, and says whether the work tree differed
# from it in the files that the views are made from.
VIEWS_MADE_FROM := flow/views_*.tcl tools/views.mk scripts/check_gds.py upf constraints
VIEWS_MANIFEST = { \
  echo "commit $$(git rev-parse --short HEAD)$$(git status --porcelain -- $(VIEWS_MADE_FROM) | grep -q . && echo ', with local changes')"; \
  echo "made by make views THREADS=$(THREADS) VIEWS_STAGE=$(VIEWS_STAGE)"; \
  echo "layout $(VIEWS_LAYOUT) sha256 $$(sha256sum $(VIEWS_LAYOUT) | cut -c1-16)"; \
  echo "tools $$(grep -h -o -m1 'generated-by: [^ ]* [^ ]*' $(VIEWS_DIR)/$(TOP)_func.sdc)"; \
  cd $(VIEWS_DIR) && sha256sum $(notdir $(VIEWS)); }

# The checks on damaged copies of the views, each of which they must fail with the fault that the
# damage causes, where the views as built do not show it: an empty abstract, a model cut short, the
# slow model under the fast corner's name, a cell's supply pin on a net that is no supply port, a port
# left out of the pin table, constraints that source a file, a constraint on a pin that is missing, a
# tracking SRAM left out of PD_TRK, the isolation sense inverted and an always-on SRAM put into PD_TRK.
VIEWS_TEST_DIR ?= $(VIEWS_DIR)_test

# run NAME, FILE, DAMAGE, FAULT
define views_damage
	@rm -rf $(VIEWS_TEST_DIR)/$(1) && mkdir -p $(VIEWS_TEST_DIR)/$(1)
	@cp -al $(VIEWS_DIR)/. $(VIEWS_TEST_DIR)/$(1)/
	@rm $(VIEWS_TEST_DIR)/$(1)/$(2)
	@$(3) > $(VIEWS_TEST_DIR)/$(1)/$(2)
	@$(call views_checks,$(VIEWS_TEST_DIR)/$(1),$(VIEWS_TEST_DIR)/$(1)); \
	  faults="$$(grep -h 'FAULT' $(VIEWS_TEST_DIR)/$(1).log $(VIEWS_TEST_DIR)/$(1)_upf.log)"; \
	  echo "$$faults" | grep -E '$(4)' | head -2; \
	  if [ $$first -ne 0 -o $$second -ne 0 ] && echo "$$faults" | grep -q -E '$(4)' \
	    && ! grep -h 'FAULT' $(VIEWS_TEST_DIR)/clean.log $(VIEWS_TEST_DIR)/clean_upf.log | grep -q -E '$(4)'; \
	  then echo "$(1): failed as expected"; else echo "$(1): did not fail as expected"; exit 1; fi
endef

test_views: $(VIEWS)
	@mkdir -p $(VIEWS_TEST_DIR)
	@$(call views_checks,$(VIEWS_DIR),$(VIEWS_TEST_DIR)/clean); \
	  echo "views as built: check exit $$first, power intent check exit $$second"
	$(call views_damage,empty_lef,$(TOP).lef,true,$(TOP).lef empty)
	$(call views_damage,short_liberty,$(TOP)_typ_1p20V_25C.lib,head -c 300000 $(VIEWS_DIR)/$(TOP)_typ_1p20V_25C.lib,$(TOP)_typ_1p20V_25C.lib cannot be read)
	$(call views_damage,slow_as_fast,$(TOP)_fast_1p32V_m40C.lib,sed 's/ttp_slow_1p08V_125C/ttp_fast_1p32V_m40C/' $(VIEWS_DIR)/$(TOP)_slow_1p08V_125C.lib,$(TOP)_fast_1p32V_m40C.lib .*not faster)
	$(call views_damage,stray_supply,$(TOP)_pg.v,sed '/\.VDD(VDDT)/{s//.VDD(VDDT_SW)/;:rest;n;b rest}' $(VIEWS_DIR)/$(TOP)_pg.v,$(TOP)_pg.v joins a supply pin VDD to .VDDT_SW.)
	$(call views_damage,pin_left_out,pins.csv,grep -v '^pm_wake' $(VIEWS_DIR)/pins.csv,pins.csv lists other ports than the netlist)
	$(call views_damage,outside_file,$(TOP)_func.sdc,sed '/^current_design/a source constraints/interfaces.sdc' $(VIEWS_DIR)/$(TOP)_func.sdc,$(TOP)_func.sdc line [0-9]+ needs a file outside)
	$(call views_damage,missing_pin,$(TOP)_sleep.sdc,sed 's/^\(set_case_analysis 0 \[get_pins {[^}]*\/\)X}/\1missing}/' $(VIEWS_DIR)/$(TOP)_sleep.sdc,$(TOP)_sleep.sdc: .*not found)
	$(call views_damage,tracking_left_out,$(TOP)_flat.upf,grep -v -x '  u_trk/u_tracker/u_sram/u_macro' $(VIEWS_DIR)/$(TOP)_flat.upf,u_trk/u_tracker/u_sram/u_macro .*missing from PD_TRK)
	$(call views_damage,inverted_sense,$(TOP)_flat.upf,sed -e 's/-isolation_sense high/-isolation_sense swap/; s/-isolation_sense low/-isolation_sense high/; s/-isolation_sense swap/-isolation_sense low/' $(VIEWS_DIR)/$(TOP)_flat.upf,isolation cell .* is not closed by)
	$(call views_damage,always_on_put_in,$(TOP)_flat.upf,sed '/^create_power_domain PD_TRK/a u_ingest/g_bank[0].u_sram/u_macro' $(VIEWS_DIR)/$(TOP)_flat.upf,always-on instance u_ingest/g_bank\[0\].u_sram/u_macro .*in PD_TRK)
