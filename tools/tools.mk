# SYNTHESIS
SYNTHESIZE = gatesyn $(TOOLS_DIR)/synth.tcl

# LAYOUT
LAYOUT = laypnr -threads $(THREADS) -exit

# EQUIVALENCE
EQUIVALENCE = $(TOOLS_DIR)/eqcheck_job.sh

# SIMULATION
# The hook takes the testbench's top module and a file list.
SIMULATE = $(TOOLS_DIR)/simulate
