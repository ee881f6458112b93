set stage_input $::env(FDB_STAGE_IN)
source [file join [file dirname [info script]] load.tcl]
set_routing_layers -signal $routing_layers

# GLOBAL ROUTING
# Routing runs on a copy of the placed database and goes on through congestion, so that the overflow
# and where it lies can be judged. The layers are held back as in the routing stage, so that the figure
# predicts that stage.
foreach {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
global_route -allow_congestion -verbose -congestion_report_file $::env(FDB_REPORTS)/congestion.rpt

# TIMING ON GLOBAL ROUTES
estimate_parasitics -global_routing
set report [open $::env(FDB_REPORTS)/groute_timing.txt w]
foreach clock {clk_core clk_mgmt} {
    set paths [find_timing_paths -path_group $clock -group_path_count 1]
    puts $report [format "%-10s wns %.3f ns" $clock [get_property [lindex $paths 0] slack]]
}
close $report
write_db $::env(FDB_STAGE_OUT).odb
write_def $::env(FDB_STAGE_OUT).def
