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

# MACRO PIN REPAIR
# The stage aims this far under the SRAM input pins' transition limit. On a trial on the frozen base's
# routed database, sign-off's extraction read up to 19% more than the layout tool's at these pins
# (median 2% less), and nets are routed again after their drivers grow.
set pin_margin 25                     ;# percent
set pin_buffer_cell sky130_fd_sc_hd__buf_2   ;# the buffer put beside a macro's pins at the end of a long wire
set pin_buffer_offset 3               ;# um outside the macro's edge, before legalization
