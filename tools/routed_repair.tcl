# REPAIR ON EXTRACTED PARASITICS
# The router's own repair extracts, repairs setup, hold, slew and load, routes what it changed and keeps
# the antennas clean, round after round.
repair_routed_timing -extract_args [list -ext_model_file $extraction_rules] \
    -setup_margin $routed_setup_margin -hold_margin $routed_hold_margin \
    -design_args [list -cap_margin $routed_limit_margin -slew_margin $routed_limit_margin] -more_rounds -all_gains
