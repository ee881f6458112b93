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
# cell's target. The wire out to a spare and back costs setup at the slow corner: in a trial on the
# routed base, four spares 1,230 to 1,330 um from their targets, three of them in series, cost 4.0 ns
# after the repair and left 47 pins at their slew or load limits before it.
set spare_reach 100                   ;# um
