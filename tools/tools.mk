# synthesis: one run reads the file list and the functional constraints
SYNTHESIZE = TOP=$(TOP) SYNTH_DIR=$(@D) SYNTH_FILES=$(FLOW_DIR)/synth/files.txt \
  SYNTH_SDC=constraints/func.sdc THREADS=$(THREADS) gatesyn --run-record $(@D)/run.json tools/synth.tcl

# layout: one session a stage, on a flow script
LAYOUT = FLOW_DIR=$(FLOW_DIR) NETLIST=$(FLOW_DIR)/synth/$(TOP).v laypnr -threads $(THREADS) -exit

# equivalence with the RTL: the synthesized netlist, guided by the hints of its synthesis, and the
# routed netlist after the ECO stage, with its stitched scan chains
EQUIVALENCE = tools/equivalence.sh --hints $(FLOW_DIR)/synth/hints $(FLOW_DIR)/synth/$(TOP).v \
  $(EQUIVALENCE_DIR)/synth $(TOP) $(THREADS) $(RTL_FILES)

# The routed netlist's proof keeps 4 threads whatever THREADS the layout ran with, so that its run
# repeats and a different THREADS does not redo the layout through the stamps.
EQUIVALENCE_FINAL_THREADS := 4
EQUIVALENCE_FINAL = tools/equivalence.sh --scan $(FINAL_NETLIST) $(EQUIVALENCE_DIR)/final $(TOP) \
  $(EQUIVALENCE_FINAL_THREADS) $(RTL_FILES)
