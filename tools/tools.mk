# SYNTHESIS
SYNTHESIZE = gatesyn $(TOOLS_DIR)/synth.tcl

# LAYOUT
LAYOUT = laypnr -threads $(THREADS) -exit
# The routing stage sources this hook for the repair on extracted parasitics, a command of the tool's own.
export FDB_ROUTED_REPAIR := $(abspath $(TOOLS_DIR)/routed_repair.tcl)
# The ECO sources this hook for the same repair, aimed only at what the ECO breaks.
export FDB_ECO_REPAIR := $(abspath $(TOOLS_DIR)/eco_repair.tcl)
# The skew stage sources this hook for an extraction that the timer reads at once.
export FDB_TIMING_EXTRACT := $(abspath $(TOOLS_DIR)/timing_extract.tcl)
# The final stage sources this hook for the tool's own trace of the routed wires.
export FDB_FINAL_CHECKS := $(abspath $(TOOLS_DIR)/final_checks.tcl)

# EQUIVALENCE
EQUIVALENCE = $(TOOLS_DIR)/eqcheck_job.sh

# SIMULATION
# The hook takes the testbench's top module and a file list.
SIMULATE = $(TOOLS_DIR)/simulate
