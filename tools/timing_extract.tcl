# EXTRACTION FOR THE TIMER
# The layout tool's extraction reaches the timer only through a SPEF unless it is asked to annotate it.
extract_parasitics -ext_model_file $::extraction_rules -for_timing
