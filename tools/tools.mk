# SYNTHESIS
SYNTHESIZE = gatesyn $(TOOLS_DIR)/synth.tcl

# LAYOUT
LAYOUT = laypnr -threads $(THREADS) -exit

# EQUIVALENCE
EQUIVALENCE = $(TOOLS_DIR)/eqcheck_job.sh

# SIMULATION
SIMULATE = poppy sim --timescale 1ns/1ps --threads 1 -nospecify
