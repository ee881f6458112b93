# PIPE 1 RESULT PINS
set result_pin_layer met2             ;# the south edge's layer in the floorplan
set result_pin_count 25               ;# p1_res_data[23:0] and p1_res_valid
set pin_middle_clearance 10           ;# um kept free west of the die's middle

# REPAIR
# Setup is repaired only where it fails, since the base's paths keep the margin that their own repair
# left them. Hold keeps the routing stage's margin.
set eco_setup_margin 0.0
set eco_hold_margin 0.05

# FUNCTIONAL FIX
# A new cell takes a spare of its function only where the spare stands within this distance of the
# cell's target, so that the wire out to the spare and back stays within the cell's own net lengths.
set spare_reach 100                   ;# um
