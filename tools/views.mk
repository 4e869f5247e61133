# hand-off views of the block, from the database of one layout stage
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
VIEWS := $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v $(VIEWS_LIBERTY) $(VIEWS_SPEF) $(VIEWS_SDC)

# Only the final stage has a GDS. An earlier stage gives every other view, and the check says that
# the GDS is missing.
ifeq ($(VIEWS_STAGE),final)
VIEWS += $(VIEWS_DIR)/$(TOP).gds
endif

.PHONY: views power_sources test_views
views: $(VIEWS_DIR)/checked
power_sources: $(VIEWS_DIR)/power_sources.toml

$(VIEWS_DIR)/inputs: $(VIEWS_LAYOUT) $(wildcard flow/views_*.tcl) $(SDC_FILES) FORCE
	$(stamp)

# run LOG, SCRIPT, settings: one session, whose log is shown in part when it fails
define views_session
	@mkdir -p $(VIEWS_DIR)
	$(3) $(VIEWS_SESSION) $(2) > $(VIEWS_DIR)/$(1).log 2>&1 || { tail -20 $(VIEWS_DIR)/$(1).log; exit 1; }
endef

# abstract and netlist
$(VIEWS_DIR)/$(TOP).lef: $(VIEWS_DIR)/inputs
	$(call views_session,layout,flow/views_layout.tcl)
$(VIEWS_DIR)/$(TOP).v: $(VIEWS_DIR)/$(TOP).lef ;

# parasitics of the three corners in one session
$(VIEWS_DIR)/$(TOP)_slow_1p08V_125C.spef: $(VIEWS_DIR)/inputs
	@mkdir -p $(VIEWS_DIR)
	$(VIEWS_EXTRACTION) flow/views_parasitics.tcl > $(VIEWS_DIR)/parasitics.log 2>&1 || { tail -20 $(VIEWS_DIR)/parasitics.log; exit 1; }
	@grep '^views:' $(VIEWS_DIR)/parasitics.log
$(filter-out %_slow_1p08V_125C.spef,$(VIEWS_SPEF)): $(VIEWS_DIR)/$(TOP)_slow_1p08V_125C.spef ;

# constraints of each mode, read on the slow corner's parasitics
$(VIEWS_DIR)/$(TOP)_%.sdc: $(VIEWS_DIR)/$(TOP)_slow_1p08V_125C.spef
	$(call views_session,sdc_$*,flow/views_sdc.tcl,VIEWS_MODE=$*)

# one timing model a session, so that each has its own corner alone
$(VIEWS_DIR)/$(TOP)_%.lib: $(VIEWS_DIR)/$(TOP)_func.sdc $(VIEWS_DIR)/$(TOP)_%.spef
	$(call views_session,model_$*,flow/views_model.tcl,VIEWS_CORNER=$*)

$(VIEWS_DIR)/$(TOP).gds: $(FLOW_DIR)/final/$(TOP).gds
	cp $< $@

$(VIEWS_DIR)/power_sources.toml: $(VIEWS_DIR)/inputs
	$(call views_session,power_sources,flow/views_sources.tcl)
	@cat $@

# Every view is read back. The check passes only with all of them present and clean, the GDS
# included at the final stage.
$(VIEWS_DIR)/checked: $(VIEWS)
	@echo "$(VIEWS_SESSION) flow/views_check.tcl > $(VIEWS_DIR)/check.log"
	@$(VIEWS_SESSION) flow/views_check.tcl > $(VIEWS_DIR)/check.log 2>&1; status=$$?; \
	  grep -E '^(views|VIEWS)' $(VIEWS_DIR)/check.log; test $$status -eq 0
ifeq ($(VIEWS_STAGE),final)
	$(PYTHON_EXE) scripts/check_gds.py $(VIEWS_DIR)/$(TOP).gds $(TOP)
else
	@echo "views: no GDS, since stage $(VIEWS_STAGE) is not the final one"
endif
	@touch $@

# The check on damaged copies of the views, each of which it must fail: an empty abstract, a model
# cut short, the slow model under the fast corner's name, and a constraint on a pin that is missing.
VIEWS_TEST_DIR ?= $(VIEWS_DIR)_test
define views_damage
	@rm -rf $(VIEWS_TEST_DIR)/$(1) && mkdir -p $(VIEWS_TEST_DIR)/$(1)
	@cp -al $(VIEWS_DIR)/. $(VIEWS_TEST_DIR)/$(1)/
	@rm $(VIEWS_TEST_DIR)/$(1)/$(2)
	@$(3) > $(VIEWS_TEST_DIR)/$(1)/$(2)
	@VIEWS_LAYOUT=$(VIEWS_LAYOUT) VIEWS_DIR=$(VIEWS_TEST_DIR)/$(1) $(VIEWS_TOOL) flow/views_check.tcl > $(VIEWS_TEST_DIR)/$(1).log 2>&1; \
	  status=$$?; grep -E 'FAULT|VIEWS' $(VIEWS_TEST_DIR)/$(1).log | head -3; \
	  test $$status -ne 0 && grep -q '^VIEWS FAIL' $(VIEWS_TEST_DIR)/$(1).log \
	  && echo "$(1): failed as expected" || { echo "$(1): did not fail as expected"; exit 1; }
endef

test_views: $(VIEWS_DIR)/checked
	$(call views_damage,empty_lef,$(TOP).lef,true)
	$(call views_damage,short_liberty,$(TOP)_typ_1p20V_25C.lib,head -c 300000 $(VIEWS_DIR)/$(TOP)_typ_1p20V_25C.lib)
	$(call views_damage,slow_as_fast,$(TOP)_fast_1p32V_m40C.lib,sed 's/ttp_slow_1p08V_125C/ttp_fast_1p32V_m40C/' $(VIEWS_DIR)/$(TOP)_slow_1p08V_125C.lib)
	$(call views_damage,missing_pin,$(TOP)_sleep.sdc,sed 's/iso_en_q/iso_en_missing/' $(VIEWS_DIR)/$(TOP)_sleep.sdc)
