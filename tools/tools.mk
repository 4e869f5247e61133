# synthesis: one run reads the file list and the functional constraints
SYNTHESIZE = TOP=$(TOP) SYNTH_DIR=$(@D) SYNTH_FILES=$(FLOW_DIR)/synth/files.txt \
  SYNTH_SDC=constraints/func.sdc THREADS=$(THREADS) gatesyn --run-record $(@D)/run.json tools/synth.tcl

# layout: one session a stage, on a flow script
LAYOUT = FLOW_DIR=$(FLOW_DIR) NETLIST=$(FLOW_DIR)/synth/$(TOP).v laypnr -threads $(THREADS) -exit

# equivalence: the synthesized netlist against the RTL, guided by the stages and hints of its synthesis
EQUIVALENCE = tools/equivalence.sh $(FLOW_DIR)/synth $(FLOW_DIR)/equivalence $(TOP) $(THREADS) $(RTL_FILES)
