# SYNTHESIS
SYNTHESIZE = gatesyn $(TOOLS_DIR)/synth.tcl

# LAYOUT
LAYOUT = laypnr -threads $(THREADS) -exit

# EQUIVALENCE
EQUIVALENCE = $(TOOLS_DIR)/eqcheck_job.sh
