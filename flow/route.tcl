set stage_input $::env(FDB_STAGE_IN)
set clock_tree_built 1
source [file join [file dirname [info script]] load_corners.tcl]
set_routing_layers -signal $routing_layers -clock $routing_layers

# GLOBAL ROUTING
# Pin access on met1 and the straps on met4 take part of each layer, which the adjustments hold back
# from the global router so that the detailed router finds the tracks it was promised.
foreach {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
set_placement_padding -masters $tie_cell -left $conb_padding -right $conb_padding
global_route -congestion_iterations 50 -congestion_report_file $::env(FDB_REPORTS)/route_congestion.rpt -verbose

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
repair_design
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin -skip_pin_swap
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental -congestion_report_file $::env(FDB_REPORTS)/route_congestion_repair.rpt

# ANTENNAS
repair_antennas -iterations 5 -ratio_margin $antenna_margin
check_placement -verbose

# DETAILED ROUTING
detailed_route -output_drc $::env(FDB_REPORTS)/route_drc.rpt -droute_end_iter $route_iterations \
    -bottom_routing_layer [lindex [split $routing_layers -] 0] -top_routing_layer [lindex [split $routing_layers -] 1] \
    -verbose 1

# ANTENNAS ON THE ROUTED WIRES
# The detailed routes are longer than the global ones that the first repair saw, mostly on met3. One
# round of repair with the margin always runs on the routed wires, since sign-off's check found nets
# just over the limit that this one passed; more rounds follow while faults are left, three at most.
for {set round 0} {$round < 3 && ($round == 0 || [check_antennas] > 0)} {incr round} {
    repair_antennas -ratio_margin $antenna_margin
    detailed_route -output_drc $::env(FDB_REPORTS)/route_drc.rpt -droute_end_iter $route_iterations \
        -bottom_routing_layer [lindex [split $routing_layers -] 0] -top_routing_layer [lindex [split $routing_layers -] 1] \
        -verbose 1
}

# REPAIR ON EXTRACTED PARASITICS
# The routed wires bring slew, load and setup misses that the estimates did not show, so the build's
# repair on parasitics extracted with the slow corner's rules runs here.
source $::env(FDB_ROUTED_REPAIR)
check_antennas -report_file $::env(FDB_REPORTS)/antenna.rpt

write_db $::env(FDB_STAGE_OUT).odb
write_def $::env(FDB_STAGE_OUT).def
