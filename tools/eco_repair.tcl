# REPAIR ON EXTRACTED PARASITICS, ECO
# The router's own repair, as in the routing stage, but aiming only at what fails at the ECO's margins,
# without the extra rounds that the routing stage spends for small gains.
repair_routed_timing -extract_args [list -ext_model_file $extraction_rules] \
    -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin \
    -design_args [list -cap_margin $routed_limit_margin -slew_margin $routed_limit_margin]
