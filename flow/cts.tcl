set clock_tree_built 0
source [file join [file dirname [info script]] load_corners.tcl]

source [file join [file dirname [info script]] clock_gate_split.tcl]
global_connect
detailed_placement

# The gate copies joined the scan_en nets of their originals and stretch them across their regions,
# so the scan_en tree is opened to repair here.
foreach net [$block getNets] {
    if {[string match scan_enable_* [$net getName]]} { $net setDoNotTouch 0 }
}
foreach inst [$block getInsts] {
    if {[string match scan_enable_buffer_* [$inst getName]]} { $inst setDoNotTouch 0 }
}
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
detailed_placement

# CLOCK TREES
# clk_core's tree is built by the flow, from the port to every register. The tree builder builds only
# clk_mgmt's, for balance alone, since a tree that spends skew on the data paths came out 0.3 to 0.5 ns
# deeper. clk_mgmt's gate copies drive their registers themselves, as clk_core's do.
source [file join [file dirname [info script]] clock_distribution.tcl]
detailed_placement

set_placement_padding -masters $tie_cell -left $conb_padding -right $conb_padding
clock_tree_synthesis -clk_nets clk_mgmt -buf_list $clock_buffers -root_buf $clock_root_buffer -no_inverters -no_timing \
    -max_skew $clock_max_skew -max_slew $clock_max_slew -distance_between_buffers $clock_buffer_distance \
    -sink_clustering_size $clock_gate_max_sinks -sink_clustering_max_diameter $clock_gate_span -apply_ndr root_only
set_propagated_clock [all_clocks]

# A clock of a few registers may be left without a tree, which sign-off fails, so its port gets a
# root buffer here.
foreach clock {clk_mgmt} {
    set root [$block findNet $clock]
    set driven [lmap iterm [$root getITerms] { [[$iterm getInst] getMaster] getName }]
    if {[lsearch -not -glob -all $driven sky130_fd_sc_hd__clkbuf_*] ne ""} {
        insert_buffer -buffer_cell $clock_root_buffer -net $clock -buffer_name ${clock}_root -net_name ${clock}_root
    }
}

# PORT BUDGETS FROM THE TREE
# The constraints are read again, so that the port delays refer to the tree's mean arrival.
set clock_tree_built 1
read_sdc $::env(FDB_SDC)
foreach {clock budget} [list clk_core $core clk_mgmt $mgmt] {
    set at [lsearch -exact $budget -reference_pin]
    if {$at < 0} { error "the port budgets of $clock do not follow the tree: $budget" }
    puts "port budgets of $clock count from [get_full_name [lindex $budget $at+1]]"
}

# LEGALIZATION AND REPAIR
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin -skip_pin_swap
detailed_placement

# BALANCE AFTER REPAIR
# The repairs change the routes of the tree's nets, and the routing stage's global route resembles a
# route of the whole repaired design more than the tree's first one, so the taps are balanced once more
# on such a route.
global_route -congestion_iterations 50 -allow_congestion
estimate_parasitics -global_routing
balance_taps
detailed_placement
check_placement -verbose

# The tree's nets are held only against the repairs above, since the routing stage's antenna repair
# puts diodes on them.
foreach cell $distribution_cells { [[output_pin $cell] getNet] setDoNotTouch 0 }

# SUPPLIES
global_connect
check_power_grid -net VPWR
check_power_grid -net VGND

# TIMING AFTER THE TREE
# Setup and hold at both corners, by the clock of the capturing register.
proc slack_row {report clock side corner} {
    set paths [find_timing_paths -path_group $clock -path_delay $side -scenes $corner -sort_by_slack \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
    set total 0.0
    foreach path $paths { set total [expr {$total + [get_property $path slack]}] }
    set worst [find_timing_paths -path_group $clock -path_delay $side -scenes $corner -group_path_count 1]
    if {![llength $worst]} { error "no $side path on $clock at $corner" }
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    puts $report [format "%-9s %-6s %-5s %9.3f %10.3f %9d" $clock $corner $check \
        [get_property [lindex $worst 0] slack] $total [llength $paths]]
}

estimate_parasitics -placement
set report [open $::env(FDB_REPORTS)/cts_timing.txt w]
puts $report [format "%-9s %-6s %-5s %9s %10s %9s" clock corner check wns_ns tns_ns failing]
foreach clock {clk_core clk_mgmt} {
    foreach side {max min} {
        foreach corner {slow fast} { slack_row $report $clock $side $corner }
    }
}
close $report
report_clock_skew -setup -digits 3 > $::env(FDB_REPORTS)/cts_skew.txt
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -digits 3 > $::env(FDB_REPORTS)/cts_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 3 -digits 3 >> $::env(FDB_REPORTS)/cts_paths.txt

write_db $::env(FDB_STAGE_OUT).odb
write_verilog $::env(FDB_STAGE_OUT).v
write_def $::env(FDB_STAGE_OUT).def
