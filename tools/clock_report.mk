# clock tree report: arrivals, skew and insertion delay of each tree on the routed database after the
# ECO stage, with its extracted wires
# The targets take the database as it stands, so that a report never starts the stages again.
CLOCK_DB ?= $(FLOW_DIR)/eco/$(TOP).odb
CLOCK_SPEF ?= $(FLOW_DIR)/eco/final.spef
# at the clock tree stage, on placement wires: CLOCK_DB=$(FLOW_DIR)/cts/$(TOP).odb CLOCK_SPEF=
CLOCK_SESSION = CLOCK_DB=$(CLOCK_DB) CLOCK_SPEF=$(CLOCK_SPEF) FLOW_DIR=$(FLOW_DIR) laypnr -threads $(THREADS) -exit

.PHONY: clocks clock_paths clock_move test_clocks
clocks:
	$(CLOCK_SESSION) scripts/clock_report.tcl

# full clock paths at the slow corner of the registers that the environment names in
# CLOCK_PATH_REGISTERS, such as the earliest and latest of the report
# Register names hold '$', so the list is taken from the environment and not from a make variable.
clock_paths:
	$(CLOCK_SESSION) scripts/clock_paths.tcl

# a copy of the database with one tracking register on the always-on tree, for the report's own test
clock_move:
	MOVED_DB=$(MOVED_DB) $(CLOCK_SESSION) tests/clock_report/move_clock_pin.tcl

test_clocks:
	tests/clock_report.sh $(CLOCK_DB) $(FLOW_DIR)/test_clocks
