set stage_input $::env(FDB_STAGE_IN)
set clock_tree_built 1
source [file join [file dirname [info script]] load_corners.tcl]
set_routing_layers -signal $routing_layers -clock $clock_routing_layers

# GLOBAL ROUTING
# Pin access on met1 and the straps on met4 take part of each layer, which the adjustments hold back
# from the global router so that the detailed router finds the tracks it was promised.
foreach {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
set_placement_padding -masters $tie_cell -left $conb_padding -right $conb_padding
global_route -congestion_iterations 50 -congestion_report_file $::env(FDB_REPORTS)/route_congestion.rpt -verbose

# REPAIR ON GLOBAL ROUTES
# Case analysis holds scan_en in both modes, so the timer gives its tree no slew, while sign-off
# checks slew there all the same (623 pins over the limit in run signoff-2). It is freed for every
# repair from here on.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -global_routing
repair_design
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin -skip_pin_swap
detailed_placement
check_placement -verbose

# The repaired netlist is routed again in full. An incremental route reroutes only the nets that
# repair touched and keeps the overflow of the others, which at 14% left 917 tracks over the adjusted
# capacity where a full route leaves 228 (route-10).
global_route -congestion_iterations 50 -congestion_report_file $::env(FDB_REPORTS)/route_congestion_repair.rpt -verbose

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

# ANTENNAS BY OPENROAD'S CHECK
set antenna_stage antenna
source [file join [file dirname [info script]] antenna_repair.tcl]

write_db $::env(FDB_STAGE_OUT).odb
write_def $::env(FDB_STAGE_OUT).def
